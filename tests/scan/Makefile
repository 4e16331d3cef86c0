ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build/scan

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD ?= openroad
STA ?= sta
IVERILOG ?= iverilog
VVP ?= vvp
THREADS ?= 2

# A placed database is stitched here as the flow stitches it at the start of its clock tree stage,
# and the stitch writes the chain and order reports beside the netlist. A database that has its
# chains already is read as it is, against the chain and order reports that the flow wrote when it
# stitched them: set BANK_STITCH or TOP_STITCH empty and BANK_REPORTS or TOP_REPORTS to that folder.
BANK_DB ?= $(ROOT)/build/orfs/bank/results/asap7/qdm_bank/base/3_place.odb
TOP_DB ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/base/3_place.odb
BANK_STITCH ?= $(ROOT)/flow/bank/scan_stitch.tcl
TOP_STITCH ?= $(ROOT)/flow/top/scan_stitch.tcl
BANK_BUILD ?= $(BUILD)/bank
TOP_BUILD ?= $(BUILD)/top
BANK_REPORTS ?= $(BANK_BUILD)
TOP_REPORTS ?= $(TOP_BUILD)
bank_reports = $(if $(BANK_STITCH),$(BANK_BUILD),$(BANK_REPORTS))
top_reports = $(if $(TOP_STITCH),$(TOP_BUILD),$(TOP_REPORTS))
BANK_CHAINS = $(bank_reports)/scan_chains.rpt
TOP_CHAINS = $(top_reports)/scan_chains.rpt

# BANK_EDIT and TOP_EDIT name scripts that spoil a database before it is traced, for a test
BANK_EDIT ?=
TOP_EDIT ?=

# the top's shift constraints and the bank's view, for the clocks of chain 16
TOP_SHIFT_SDC ?= $(ROOT)/constraints/qdm_top.shift.sdc
TOP_VIEWS ?= $(ROOT)/build/orfs/top/views

# Final databases of both levels and both revisions. Their chains are the flow's own, stitched in the
# clock tree stage of each level's base run, which every later stage and the ECO edit start from.
# The ECO revision's bank is the base bank.
FINAL_BANK_DB ?= $(ROOT)/build/orfs/bank/results/asap7/qdm_bank/base/6_final.odb
FINAL_BANK_REPORTS ?= $(ROOT)/build/orfs/bank/reports/asap7/qdm_bank/base
FINAL_TOP_DB ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/swap/6_final.odb
FINAL_TOP_REPORTS ?= $(ROOT)/build/orfs/top/reports/asap7/qdm_top/base
ECO_TOP_DB ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/eco/6_final.odb
ECO_SHIFT_SDC ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/eco/qdm_top_eco.shift.sdc

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_FILES := $(notdir $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v))) empty.v
CELLS := $(foreach vt,R L SL,$(addprefix $(BUILD)/cells/$(vt)/,$(KIT_FILES)))
SRAM_MODEL := $(ROOT)/model/fakeregfile_128x64.sv

.PHONY: all scan-sim scan-eco bank top bank-final top-final eco-final always

all: scan-sim

# final databases, each in a build folder of its own
final_bank = BANK_DB=$(FINAL_BANK_DB) BANK_STITCH= BANK_REPORTS=$(FINAL_BANK_REPORTS) \
	BANK_BUILD=$(BUILD)/bank_final BANK_EDIT=$(BANK_EDIT)
final_top = $(final_bank) TOP_STITCH= TOP_REPORTS=$(FINAL_TOP_REPORTS) TOP_EDIT=$(TOP_EDIT)

scan-sim: bank-final top-final
scan-eco: bank-final eco-final

bank-final:
	$(MAKE) bank $(final_bank)

top-final: bank-final
	$(MAKE) top $(final_top) TOP_DB=$(FINAL_TOP_DB) TOP_BUILD=$(BUILD)/top_final

eco-final: bank-final
	$(MAKE) top $(final_top) TOP_DB=$(ECO_TOP_DB) TOP_BUILD=$(BUILD)/top_eco TOP_SHIFT_SDC=$(ECO_SHIFT_SDC)

# Netlists, written afresh from the database in every run once each chain is traced against the
# reports, so that no netlist of an earlier or spoiled database is shifted.
$(BANK_BUILD)/qdm_bank.v: $(BANK_DB) $(BANK_STITCH) $(if $(BANK_STITCH),,$(BANK_CHAINS)) netlist.tcl chains.tcl always
	mkdir -p $(@D)
	SCAN_DB=$(BANK_DB) SCAN_STITCH=$(BANK_STITCH) SCAN_NETLIST=$@ REPORTS_DIR=$(@D) SCAN_EDIT=$(BANK_EDIT) \
	  SCAN_CHAINS=$(BANK_CHAINS) SCAN_ORDER=$(bank_reports)/scan_chains_order.rpt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { grep '^chains:' $(@D)/netlist.log; tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }
	grep '^chains:' $(@D)/netlist.log | tail -1

$(TOP_BUILD)/qdm_top.v: $(TOP_DB) $(TOP_STITCH) $(if $(TOP_STITCH),,$(TOP_CHAINS)) netlist.tcl chains.tcl always
	mkdir -p $(@D)
	SCAN_DB=$(TOP_DB) SCAN_STITCH=$(TOP_STITCH) SCAN_NETLIST=$@ REPORTS_DIR=$(@D) SCAN_EDIT=$(TOP_EDIT) \
	  SCAN_CHAINS=$(TOP_CHAINS) SCAN_ORDER=$(top_reports)/scan_chains_order.rpt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { grep '^chains:' $(@D)/netlist.log; tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }
	grep '^chains:' $(@D)/netlist.log | tail -1

ifneq ($(BANK_STITCH),)
$(BANK_CHAINS): $(BANK_BUILD)/qdm_bank.v
endif
ifneq ($(TOP_STITCH),)
$(TOP_CHAINS): $(TOP_BUILD)/qdm_top.v
endif

# The kit models only its RVT cells, so LVT and SLVT are the same models renamed. Flop and latch
# outputs get 50 ps, so that a flop whose clock passes more buffers or a clock gate can never take
# the new value of the flop ahead of it in the same time step.
.SECONDEXPANSION:
$(BUILD)/cells/%: $(KIT_VERILOG)/$$(notdir $$*)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(firstword $(subst /, ,$*))/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' $< > $@

# shift through every chain, with each chain's flop count from the chain report
bank_lengths = $(shell awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2}' $(BANK_CHAINS))

bank: $(BANK_BUILD)/qdm_bank.v $(BANK_CHAINS) $(CELLS) scan_bank_tb.sv scan_shift.sv
	$(IVERILOG) -g2012 -s scan_bank_tb -o $(BANK_BUILD)/scan.vvp scan_bank_tb.sv scan_shift.sv \
	  $(BANK_BUILD)/qdm_bank.v $(SRAM_MODEL) $(addprefix -l ,$(CELLS)) > $(BANK_BUILD)/compile.log 2>&1 \
	  || { cat $(BANK_BUILD)/compile.log; exit 1; }
	@echo "== qdm_bank shift, $(BANK_DB)"
	$(VVP) -n $(BANK_BUILD)/scan.vvp $(bank_lengths) | tee $(BANK_BUILD)/scan.log
	grep -q '^scan: [1-9][0-9]* passed, 0 failed' $(BANK_BUILD)/scan.log

# A top chain shifts through its own share, then the same chain of two banks. Chain 16's ports are
# timed in the top's shift constraints as well.
top_lengths = $(shell awk 'FNR == 1 {file++; next} file == 1 {bank[$$1] = $$2; next} \
	{printf "+length%d=%d ", $$1, $$2 + bank[$$4] * split($$3, banks, "+")}' $(BANK_CHAINS) $(TOP_CHAINS))

top: $(TOP_BUILD)/qdm_top.v $(BANK_BUILD)/qdm_bank.v $(TOP_CHAINS) $(BANK_CHAINS) $(CELLS) scan_top_tb.sv scan_shift.sv \
		chain_clocks.tcl $(TOP_SHIFT_SDC) $(TOP_VIEWS)/qdm_bank_SS.lib
	$(IVERILOG) -g2012 -s scan_top_tb -o $(TOP_BUILD)/scan.vvp scan_top_tb.sv scan_shift.sv \
	  $(TOP_BUILD)/qdm_top.v $(BANK_BUILD)/qdm_bank.v $(SRAM_MODEL) $(addprefix -l ,$(CELLS)) \
	  > $(TOP_BUILD)/compile.log 2>&1 || { cat $(TOP_BUILD)/compile.log; exit 1; }
	@echo "== qdm_top shift, $(TOP_DB)"
	$(VVP) -n $(TOP_BUILD)/scan.vvp $(top_lengths) | tee $(TOP_BUILD)/scan.log
	grep -q '^scan: [1-9][0-9]* passed, 0 failed' $(TOP_BUILD)/scan.log
	SCAN_NETLIST=$(TOP_BUILD)/qdm_top.v SCAN_SDC=$(TOP_SHIFT_SDC) SCAN_BANK_LIB=$(TOP_VIEWS)/qdm_bank_SS.lib \
	  $(STA) -no_init -no_splash -exit chain_clocks.tcl > $(TOP_BUILD)/chain_clocks.log 2>&1 \
	  || { grep -A100 '^chain clocks of' $(TOP_BUILD)/chain_clocks.log || tail -20 $(TOP_BUILD)/chain_clocks.log; exit 1; }
	grep -A100 '^chain clocks of' $(TOP_BUILD)/chain_clocks.log
	grep -q '^chain clocks: pass' $(TOP_BUILD)/chain_clocks.log
