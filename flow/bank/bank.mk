BANK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_HOME)/../..)
include $(BANK_HOME)/../common/asap7.mk

BANK_WORK ?= $(BANK_ROOT)/build/orfs/bank
BANK_CI_WORK ?= $(BANK_ROOT)/build/orfs/bank_ci
BANK_CORES ?= 8

# the flow, in the work area $(1)
bank_orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(BANK_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BANK_HOME)/config.mk WORK_HOME=$(1) NUM_CORES=$(BANK_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)" $(BANK_ORFS_ARGS)
bank_results = $(1)/results/asap7/qdm_bank/base

BANK_SOURCES ?= $(wildcard $(BANK_ROOT)/rtl/common/*.sv $(BANK_ROOT)/rtl/bank/*.sv)
BANK_SDC = $(BANK_ROOT)/constraints/qdm_bank.func.sdc
BANK_SETTINGS = $(BANK_HOME)/config.mk $(BANK_HOME)/../common/asap7_config.mk $(BANK_HOME)/../common/asap7.mk
BANK_FLOORPLAN_SCRIPTS = $(BANK_HOME)/pins.tcl $(BANK_HOME)/macros.tcl $(BANK_HOME)/pdn.tcl \
	$(BANK_HOME)/../common/scan_swap.tcl $(BANK_HOME)/../common/wire_rc.tcl
BANK_PLACE_SCRIPTS = $(BANK_HOME)/repair.tcl $(BANK_HOME)/../common/supply_connect.tcl

BANK_RESULTS = $(call bank_results,$(BANK_WORK))
BANK_CI_RESULTS = $(call bank_results,$(BANK_CI_WORK))

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-report bank-picture bank-ci

# each stage starts again when its own inputs or an earlier stage change
bank-synth: $(BANK_RESULTS)/1_synth.odb
$(BANK_RESULTS)/1_synth.odb: $(call content_stamp,bank_synth,$(BANK_SOURCES) $(BANK_SDC) $(BANK_SETTINGS))
	$(call bank_orfs,$(BANK_WORK)) do-yosys-canonicalize do-yosys do-1_synth

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(call content_stamp,bank_floorplan,$(BANK_FLOORPLAN_SCRIPTS))
	$(call bank_orfs,$(BANK_WORK)) do-floorplan

bank-place: $(BANK_RESULTS)/3_place.odb
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(call content_stamp,bank_place,$(BANK_PLACE_SCRIPTS))
	$(call bank_orfs,$(BANK_WORK)) do-place

include $(BANK_HOME)/layout.mk
BANK_CTS_SCRIPTS = $(BANK_HOME)/layout.mk $(BANK_HOME)/scan_stitch.tcl $(BANK_HOME)/../common/port_buffers.tcl $(BANK_HOME)/cts_pre.tcl $(BANK_HOME)/cts_post.tcl $(BANK_HOME)/../common/cts_repair.tcl
BANK_ROUTE_SCRIPTS = $(BANK_HOME)/layout.mk
BANK_FINISH_SCRIPTS = $(BANK_HOME)/layout.mk

.PHONY: bank-cts bank-grt bank-route bank-final

bank-cts: $(BANK_RESULTS)/4_cts.odb
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(call content_stamp,bank_cts,$(BANK_CTS_SCRIPTS))
	$(call bank_orfs,$(BANK_WORK)) $(BANK_LAYOUT_ARGS) do-cts

bank-grt: $(BANK_RESULTS)/5_1_grt.odb
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(call content_stamp,bank_grt,$(BANK_ROUTE_SCRIPTS))
	$(call bank_orfs,$(BANK_WORK)) $(BANK_LAYOUT_ARGS) do-5_1_grt

bank-route: $(BANK_RESULTS)/5_route.odb
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(call bank_orfs,$(BANK_WORK)) $(BANK_LAYOUT_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

bank-final: $(BANK_RESULTS)/6_final.gds
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb $(call content_stamp,bank_final,$(BANK_FINISH_SCRIPTS))
	$(call bank_orfs,$(BANK_WORK)) $(BANK_LAYOUT_ARGS) do-finish do-gds

# floorplan and scan targets, and timing at SS, on the placed bank
bank-check: $(BANK_RESULTS)/3_place.odb
	BANK_CHECK_DB=$< $(call bank_orfs,$(BANK_WORK)) run \
	  RUN_SCRIPT=$(BANK_HOME)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

bank-report: $(BANK_RESULTS)/3_place.odb
	BANK_REPORT_DB=$< BANK_REPORT_SDC=$(BANK_SDC) $(call bank_orfs,$(BANK_WORK)) run \
	  RUN_SCRIPT=$(BANK_HOME)/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

# layout picture
BANK_PICTURE ?= $(BANK_ROOT)/build/qdm_bank_place.png
BANK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
bank_empty :=
bank_space := $(bank_empty) $(bank_empty)
bank_comma := ,

bank-picture: $(BANK_PICTURE)
$(BANK_PICTURE): $(BANK_RESULTS)/3_place.odb $(BANK_HOME)/picture.py
	ODB_FILE=$< DEF_FILE=$(BANK_RESULTS)/3_place.def $(call bank_orfs,$(BANK_WORK)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	klayout -zz -r $(BANK_HOME)/picture.py -rd layout=$(BANK_RESULTS)/3_place.def \
	  -rd lefs=$(subst $(bank_space),$(bank_comma),$(strip $(BANK_LEFS))) -rd png=$@

# CI, in a work area of its own: the flow checks on the globally placed bank in each mode, then
# the floorplan check once it is legalised
bank-ci: $(BANK_CI_RESULTS)/3_5_place_dp.odb
	for mode in func shift; do \
	  BANK_CI_MODE=$$mode $(call bank_orfs,$(BANK_CI_WORK)) run \
	    RUN_SCRIPT=$(BANK_HOME)/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode || exit 1; \
	done
	BANK_CHECK_DB=$< $(call bank_orfs,$(BANK_CI_WORK)) run \
	  RUN_SCRIPT=$(BANK_HOME)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(BANK_CI_RESULTS)/3_5_place_dp.odb: $(call content_stamp,bank_ci,$(BANK_SOURCES) $(BANK_SDC) $(BANK_SETTINGS) \
		$(BANK_FLOORPLAN_SCRIPTS) $(BANK_PLACE_SCRIPTS))
	$(call bank_orfs,$(BANK_CI_WORK)) do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
