ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build/xcheck

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

IVERILOG ?= iverilog
VVP ?= vvp

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v))
SRAM_MODEL := $(ROOT)/model/fakeregfile_128x64.sv

# packages ahead of the modules that import them
RTL_FILES := $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/bank/*.sv $(ROOT)/rtl/top/*.sv))
RTL_PACKAGES := $(ROOT)/rtl/common/qdm_pkg.sv $(filter-out $(ROOT)/rtl/common/qdm_pkg.sv,$(filter %_pkg.sv,$(RTL_FILES)))

# kit cell models are read in place as library files, the clock gate alone for the rtl and every cell for a netlist
ifdef NETLIST
SOURCES ?= $(NETLIST) $(SRAM_MODEL)
CELLS ?= $(KIT_CELLS) $(patsubst $(KIT_VERILOG)/%,$(BUILD)/lvt/%,$(KIT_CELLS)) $(patsubst $(KIT_VERILOG)/%,$(BUILD)/slvt/%,$(KIT_CELLS))
else
SOURCES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(RTL_FILES)) $(SRAM_MODEL)
CELLS ?= $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
endif

.PHONY: all

all: xcheck_tb.sv $(SOURCES) $(CELLS)
	mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -s xcheck_tb -o $(BUILD)/xcheck.vvp xcheck_tb.sv $(SOURCES) $(addprefix -l ,$(CELLS)) > $(BUILD)/compile.log 2>&1 || { cat $(BUILD)/compile.log; exit 1; }
	$(VVP) -n $(BUILD)/xcheck.vvp | tee $(BUILD)/xcheck.log
	grep -q '^xcheck: PASS' $(BUILD)/xcheck.log

# the kit models only its RVT cells, so the LVT and SLVT models are the same ones renamed
$(BUILD)/lvt/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BUILD)/slvt/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@
