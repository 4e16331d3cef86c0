ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build/scan

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp
THREADS ?= 2

# The stitch scripts run here on the placed databases, as the flow runs them at the start of the
# clock tree stage, so the chains are the flow's own. For a database that has its chains already,
# set BANK_STITCH or TOP_STITCH empty and point BANK_CHAINS or TOP_CHAINS at that run's
# scan_chains.rpt.
BANK_DB ?= $(ROOT)/build/orfs/bank/results/asap7/qdm_bank/base/3_place.odb
TOP_DB ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/base/3_place.odb
BANK_STITCH ?= $(ROOT)/flow/bank/scan_stitch.tcl
TOP_STITCH ?= $(ROOT)/flow/top/scan_stitch.tcl
BANK_CHAINS ?= $(BUILD)/bank/scan_chains.rpt
TOP_CHAINS ?= $(BUILD)/top/scan_chains.rpt

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_FILES := $(notdir $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v))) empty.v
CELLS := $(foreach vt,R L SL,$(addprefix $(BUILD)/cells/$(vt)/,$(KIT_FILES)))
SRAM_MODEL := $(ROOT)/model/fakeregfile_128x64.sv

.PHONY: all scan-sim bank top

all: scan-sim

scan-sim: bank top

# stitched netlists
$(BUILD)/bank/qdm_bank.v: $(BANK_DB) $(BANK_STITCH) netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(BANK_DB) SCAN_STITCH=$(BANK_STITCH) SCAN_NETLIST=$@ REPORTS_DIR=$(@D) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

$(BUILD)/top/qdm_top.v: $(TOP_DB) $(TOP_STITCH) netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(TOP_DB) SCAN_STITCH=$(TOP_STITCH) SCAN_NETLIST=$@ REPORTS_DIR=$(@D) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

$(BANK_CHAINS): $(BUILD)/bank/qdm_bank.v
$(TOP_CHAINS): $(BUILD)/top/qdm_top.v

# The kit models only its RVT cells, so LVT and SLVT are the same models renamed. Flop and latch
# outputs get 50 ps, so that a flop whose clock passes more buffers or a clock gate can never take
# the new value of the flop ahead of it in the same time step.
.SECONDEXPANSION:
$(BUILD)/cells/%: $(KIT_VERILOG)/$$(notdir $$*)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(firstword $(subst /, ,$*))/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' $< > $@

# shift through every chain, with each chain's flop count from the stitch reports
bank_lengths = $(shell awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2}' $(BANK_CHAINS))

bank: $(BUILD)/bank/qdm_bank.v $(BANK_CHAINS) $(CELLS) scan_bank_tb.sv scan_shift.sv
	$(IVERILOG) -g2012 -s scan_bank_tb -o $(BUILD)/bank/scan.vvp scan_bank_tb.sv scan_shift.sv \
	  $(BUILD)/bank/qdm_bank.v $(SRAM_MODEL) $(addprefix -l ,$(CELLS)) > $(BUILD)/bank/compile.log 2>&1 \
	  || { cat $(BUILD)/bank/compile.log; exit 1; }
	$(VVP) -n $(BUILD)/bank/scan.vvp $(bank_lengths) | tee $(BUILD)/bank/scan.log
	grep -q '^scan: [1-9][0-9]* passed, 0 failed' $(BUILD)/bank/scan.log

# a top chain shifts through its own share, then the same chain of two banks
top_lengths = $(shell awk 'FNR == 1 {file++; next} file == 1 {bank[$$1] = $$2; next} \
	{printf "+length%d=%d ", $$1, $$2 + bank[$$4] * split($$3, banks, "+")}' $(BANK_CHAINS) $(TOP_CHAINS))

top: $(BUILD)/top/qdm_top.v $(BUILD)/bank/qdm_bank.v $(TOP_CHAINS) $(BANK_CHAINS) $(CELLS) scan_top_tb.sv scan_shift.sv
	$(IVERILOG) -g2012 -s scan_top_tb -o $(BUILD)/top/scan.vvp scan_top_tb.sv scan_shift.sv \
	  $(BUILD)/top/qdm_top.v $(BUILD)/bank/qdm_bank.v $(SRAM_MODEL) $(addprefix -l ,$(CELLS)) \
	  > $(BUILD)/top/compile.log 2>&1 || { cat $(BUILD)/top/compile.log; exit 1; }
	$(VVP) -n $(BUILD)/top/scan.vvp $(top_lengths) | tee $(BUILD)/top/scan.log
	grep -q '^scan: [1-9][0-9]* passed, 0 failed' $(BUILD)/top/scan.log
