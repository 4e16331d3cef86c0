BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)
include $(BANK_FLOW)/../common/asap7_config.mk

export DESIGN_NAME = qdm_bank
export DESIGN_NICKNAME = qdm_bank

# synthesis
BANK_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/qdm_bank.func.sdc
export FLOW_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The first synthesis with SHAPER_PROFILES at 16 gave 3,298 um2 of cells, 3,642 um2 once its 4,717
# flops are scan flops, and the eight SRAMs take 2,247 um2, so 54% starting utilisation needs
# 10,906 um2 of core. The core is 105.57 by 102.60 um (54.4%), and the partition 3 um wider than
# tall, which the top's 2:1 die with 12 um channels needs. The core's top edge, where the SRAMs
# sit, is on the 0.27 um rows and the 0.048 um M4 tracks alike.
BANK_DIE ?= 0 0 107.76 104.76
BANK_CORE ?= 1.08 1.08 106.68 103.68
export DIE_AREA = $(BANK_DIE)
export CORE_AREA = $(BANK_CORE)
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_connect.tcl
export POST_RESIZE_TCL = $(BANK_FLOW)/repair.tcl
export TNS_END_PERCENT = 100

# repair_design aims 10% under the slew and cap limits, because the extracted wires of the
# detailed route came out above the global route's estimate, two pins at 328 ps against 320
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
