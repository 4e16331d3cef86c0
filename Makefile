# bampton-qdm

SHELL := /bin/bash
export TMPDIR := /tmp

RTL_COMMON := rtl/common/qdm_pkg.sv $(filter-out rtl/common/qdm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_BANK := $(sort $(wildcard rtl/bank/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv)))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
SRAM_MODEL := model/fakeregfile_128x64.sv

.PHONY: all ci lint unit model signoff-function signoff-early clean

all: bank-place top-place

-include flow/bank/bank.mk
-include flow/top/top.mk

# static checks of the rtl
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module qdm_top tests/unit/kit_cells.vlt $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP) $(SRAM_MODEL) -v $(KIT_CELLS)

unit:
	$(MAKE) -C tests/unit

model:
	$(MAKE) -C model

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/qdm_bank.toml --only lock,design,bench
	signoff run signoff/qdm_top.toml --only lock,design,bench

ci: lint unit signoff-function
	$(MAKE) -C tests/xcheck
	$(MAKE) bank-ci

clean:
	rm -rf build/*
