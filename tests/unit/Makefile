ROOT := $(abspath $(CURDIR)/../..)
RTL ?= $(ROOT)/rtl
MODEL ?= $(ROOT)/model
BUILD ?= $(ROOT)/build/unit

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wall -j 4

TESTS := secded pointer_check refill credit_add sram profile_table link_return steer lane_count

secded_SOURCES := $(RTL)/bank/qdm_secded_encode.sv $(RTL)/bank/qdm_secded_decode.sv secded_test.sv
pointer_check_SOURCES := $(RTL)/bank/qdm_pointer_check_encode.sv $(RTL)/bank/qdm_pointer_check_decode.sv pointer_check_test.sv
refill_SOURCES := $(RTL)/bank/qdm_refill.sv refill_test.sv
credit_add_SOURCES := $(RTL)/bank/qdm_credit_add.sv credit_add_test.sv
sram_SOURCES := $(MODEL)/fakeregfile_128x64.sv $(RTL)/bank/qdm_sram_2p.sv sram_test.sv
profile_table_SOURCES := kit_cells.vlt $(RTL)/bank/qdm_profile_table.sv $(RTL)/common/qdm_clock_gate.sv profile_table_test.sv
link_return_SOURCES := $(RTL)/common/qdm_pkg.sv $(RTL)/top/qdm_fifo.sv $(RTL)/top/qdm_link_return.sv link_return_test.sv
steer_SOURCES := $(RTL)/common/qdm_pkg.sv $(RTL)/top/qdm_port_lane.sv $(RTL)/top/qdm_west_ports.sv $(RTL)/top/qdm_steer.sv steer_test.sv
lane_count_SOURCES := $(RTL)/common/qdm_pkg.sv $(RTL)/top/qdm_port_lane.sv $(RTL)/top/qdm_west_ports.sv lane_count_test.sv

# the clock gate cell is simulated from the kit's own model
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
profile_table_FLAGS := -Wno-SPECIFYIGN --timescale 1ns/1ps -v $(KIT_CELLS)

# most of the package's constants are unused by one block
link_return_FLAGS := -Wno-UNUSEDPARAM
steer_FLAGS := -Wno-UNUSEDPARAM
lane_count_FLAGS := -Wno-UNUSEDPARAM

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS): %: $(BUILD)/%/test
	$<

.SECONDEXPANSION:
$(BUILD)/%/test: $$($$*_SOURCES)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) $($*_FLAGS) --top-module $*_test -Mdir $(BUILD)/$* -o test $^ > $(BUILD)/$*.build.log
