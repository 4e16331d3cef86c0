# bampton-qdm

SHELL := /bin/bash
export TMPDIR := /tmp

# content stamps of every stage; the included makefiles would otherwise place them beside the last one read
STAMP_DIR := $(CURDIR)/build/stamps

RTL_COMMON := rtl/common/qdm_pkg.sv $(filter-out rtl/common/qdm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_BANK := $(sort $(wildcard rtl/bank/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv)))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
SRAM_MODEL := model/fakeregfile_128x64.sv

.PHONY: all ci lint unit model signoff-function signoff-early checks signoff clean

# both levels to GDS
all: bank-final top-swap

-include flow/bank/bank.mk
-include flow/top/top.mk
-include eco/eco.mk
-include flow/handoff/handoff.mk

# static checks of the rtl
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module qdm_top tests/unit/kit_cells.vlt $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP) $(SRAM_MODEL) -v $(KIT_CELLS)

unit:
	$(MAKE) -C tests/unit

model:
	$(MAKE) -C model

# sign-off groups that need only the sources, coverage and mutants among them
FUNCTION_JOBS ?= 8
signoff-function:
	signoff run signoff/qdm_bank.toml -j $(FUNCTION_JOBS) --out build/function/bank \
	  --only lock,design,bench,coverage,mutants
	signoff run signoff/qdm_top.toml -j $(FUNCTION_JOBS) --out build/function/top \
	  --only lock,design,bench,coverage,mutants

# early sign-off on the bank that bank-ci places and on the top, synthesised in a work area of its
# own against that bank's views. The CI bank is placed only, so its views are written with
# estimated wires and an ideal clock.
CI_CORES ?= 4
TOP_CI_WORK ?= $(CURDIR)/build/orfs/top_ci
TOP_CI_ARGS = TOP_WORK=$(TOP_CI_WORK) TOP_VIEWS=$(TOP_CI_WORK)/views TOP_CORES=$(CI_CORES) BANK_CORES=$(CI_CORES) \
	TOP_BANK_ODB=$(BANK_CI_RESULTS)/3_5_place_dp.odb TOP_BANK_SPEF= TOP_BANK_CLOCK_TREE=0

signoff-early: BANK_CORES = $(CI_CORES)
signoff-early: bank-ci
	$(MAKE) top-synth $(TOP_CI_ARGS)
	signoff run signoff/qdm_bank.toml -j $(CI_CORES) --out build/early/bank \
	  --early $(BANK_CI_RESULTS)/3_5_place_dp.odb
	signoff run signoff/qdm_top.toml -j $(CI_CORES) --out build/early/top -D views=$(TOP_CI_WORK)/views \
	  --early $(TOP_CI_WORK)/results/asap7/qdm_top/base/1_2_yosys.v

ci: lint unit signoff-function
	$(MAKE) -C tests/xcheck
	$(MAKE) signoff-early
	$(MAKE) -C tests/scan bank BANK_DB=$(BANK_CI_RESULTS)/3_5_place_dp.odb BUILD=$(CURDIR)/build/scan_ci

# the project's own checks on the built levels
checks:
	$(MAKE) -C tests/xcheck
	$(MAKE) -C tests/scan scan-sim
	$(MAKE) -C checks targets
	$(MAKE) -C checks flat-sta

# every level from the sources to GDS, then the whole sign-off and the own checks, then the ECO
# revision from the routed base with its own sign-off and targets; hours
signoff: all
	signoff run signoff/qdm_bank.toml
	signoff run signoff/qdm_top.toml
	$(MAKE) checks
	$(MAKE) eco-signoff

clean:
	rm -rf build/*
