export TOP_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
include $(TOP_ROOT)/flow/common/asap7_config.mk

export DESIGN_NAME = qdm_top
export DESIGN_NICKNAME = qdm_top

# sources and views
export TOP_VIEWS ?= $(TOP_ROOT)/build/orfs/top/views
export VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/qdm_top.func.sdc
export FLOW_SCAN_EN_FREE = 1
export ADDITIONAL_LEFS = $(TOP_VIEWS)/qdm_bank.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/qdm_bank_SS.lib

# synthesis, with the bank a black box from its view
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners for repair: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/qdm_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/qdm_bank_FF.lib
export HOLD_SLACK_MARGIN = 10

# floorplan
export DIE_AREA := $(shell tclsh $(TOP_ROOT)/flow/top/outline.tcl $(TOP_VIEWS)/qdm_bank.lef die)
export CORE_AREA := $(shell tclsh $(TOP_ROOT)/flow/top/outline.tcl $(TOP_VIEWS)/qdm_bank.lef core)
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/banks.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/scan_swap.tcl
export POST_TAPCELL_TCL = $(TOP_ROOT)/flow/top/keepouts.tcl
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl
# placement regions (regions.tcl) are left out: with them global placement
# diverged at its first iteration (GPL-0304)
export PRE_IO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/margins.tcl
export PLACE_PINS_ARGS = -exclude top:*

# routing: M1 to M7 for signals, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
