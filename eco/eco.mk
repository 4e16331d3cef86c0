# included after flow/top/top.mk, whose settings it reuses

ECO_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_HOME)/..)

# The base's work folder holds the routed start and the bank's views, and the
# revision writes its results beside the base's, as flow variant eco.
ECO_BASE_WORK ?= $(ECO_ROOT)/build/orfs/top
ECO_START ?= $(ECO_BASE_WORK)/results/asap7/qdm_top/swap/6_final.odb
ECO_SPEF ?= $(patsubst %.odb,%.spef,$(ECO_START))
ECO_RESULTS = $(ECO_BASE_WORK)/results/asap7/qdm_top/eco
ECO_CORES ?= $(TOP_CORES)

# revision constraints
ECO_FUNC_SDC = $(ECO_RESULTS)/qdm_top_eco.func.sdc
ECO_SHIFT_SDC = $(ECO_RESULTS)/qdm_top_eco.shift.sdc
ECO_BUDGETS = west_inputs=612 responses=588

ECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_HOME)/config.mk WORK_HOME=$(ECO_BASE_WORK) TOP_VIEWS=$(ECO_BASE_WORK)/views \
	NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(TOP_LAYOUT_ARGS) $(TOP_FINISH_ARGS) \
	ECO_HOME=$(ECO_HOME) ECO_START=$(ECO_START) ECO_SPEF=$(ECO_SPEF) ECO_SDC=$(ECO_FUNC_SDC)

.PHONY: eco-sdc eco-top eco-edit eco-route eco-signoff

eco-sdc: $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)

$(ECO_FUNC_SDC): $(ECO_ROOT)/constraints/qdm_top.func.sdc $(ECO_HOME)/sdc.tcl
	tclsh $(ECO_HOME)/sdc.tcl $< $@ $(ECO_BUDGETS)

$(ECO_SHIFT_SDC): $(ECO_ROOT)/constraints/qdm_top.shift.sdc $(ECO_HOME)/sdc.tcl
	tclsh $(ECO_HOME)/sdc.tcl $< $@

# pins, port buffers, repair and the incremental global route
eco-edit: $(ECO_RESULTS)/eco_edit.odb
$(ECO_RESULTS)/eco_edit.odb: $(ECO_START) $(ECO_FUNC_SDC) $(call content_stamp,eco_edit,$(ECO_HOME)/edit.tcl $(ECO_HOME)/pins.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_HOME)/edit.tcl RUN_LOG_NAME_STEM=eco_edit

# detailed route, fill and supply connections
eco-route: $(ECO_RESULTS)/eco_route.odb
$(ECO_RESULTS)/eco_route.odb: $(ECO_RESULTS)/eco_edit.odb $(call content_stamp,eco_route,$(ECO_HOME)/route.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_HOME)/route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(ECO_RESULTS)/eco_edit.sdc $(ECO_RESULTS)/eco_route.sdc

# Vt swaps for the last setup misses on the revision's extraction, which runs in a session of its
# own because extract_parasitics rewrites the wires of the database it reads
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_route.odb $(call content_stamp,eco_setup,$(ECO_HOME)/setup.tcl)
	$(ECO_ORFS) CLOSURE_START=eco_route CLOSURE_RESULTS=$(ECO_RESULTS) CLOSURE_OUTPUT=eco_route \
		run RUN_SCRIPT=$(TOP_HOME)/closure_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_HOME)/setup.tcl RUN_LOG_NAME_STEM=eco_setup
	cp $(ECO_RESULTS)/eco_edit.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_edit.sdc $(ECO_RESULTS)/5_route.sdc

# final report, extraction and GDS with the bank merged, as for the base
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

eco-top: $(ECO_RESULTS)/6_final.gds $(ECO_SHIFT_SDC)

# both levels' sign-off of the revision, then its own targets and the shift
# through its chains; the bank's run comes first, because the top's levels
# check reads it
ECO_SIGNOFF_VARS = -D views=$(ECO_BASE_WORK)/views -D top=$(ECO_BASE_WORK)/results/asap7/qdm_top

# The revision keeps the base's chains, so they are traced against the base
# top's chain report, and its bank is the base bank.
ECO_SCAN_VARS = ECO_TOP_DB=$(ECO_RESULTS)/6_final.odb ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	FINAL_TOP_REPORTS=$(ECO_BASE_WORK)/reports/asap7/qdm_top/base TOP_VIEWS=$(ECO_BASE_WORK)/views \
	FINAL_BANK_DB=$(BANK_RESULTS)/6_final.odb FINAL_BANK_REPORTS=$(BANK_WORK)/reports/asap7/qdm_bank/base

eco-signoff: eco-top
	signoff run signoff/qdm_bank_eco.toml
	signoff run signoff/qdm_top_eco.toml $(ECO_SIGNOFF_VARS)
	$(MAKE) -C checks eco-targets ECO_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) ECO_VIEWS=$(ECO_BASE_WORK)/views
	$(MAKE) -C tests/scan scan-eco $(ECO_SCAN_VARS)
