TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_HOME)/../..)
include $(TOP_HOME)/../common/asap7.mk

TOP_WORK ?= $(TOP_ROOT)/build/orfs/top
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_CORES ?= 8
TOP_BANK_ODB ?= $(TOP_ROOT)/build/orfs/bank/results/asap7/qdm_bank/base/6_final.odb
TOP_BANK_SPEF ?= $(patsubst %.odb,%.spef,$(TOP_BANK_ODB))
TOP_BANK_SDC ?= $(TOP_ROOT)/constraints/qdm_bank.func.sdc
TOP_BANK_CLOCK_TREE ?= 1
TOP_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/qdm_top/base
TOP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RVT is loaded only for the clock gate cell that the RTL instantiates.
# Synthesis maps to LVT alone, and repair may then take SLVT for critical
# cells (at most 25% of instances).
TOP_DONT_USE = $(ASAP7_DONT_USE) *_ASAP7_75t_R
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(TOP_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_HOME)/config.mk \
	WORK_HOME=$(TOP_WORK) TOP_VIEWS=$(TOP_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	$(if $(TOP_VERILOG),VERILOG_FILES='$(TOP_VERILOG)')

# bank views, one corner a session
top_view_libs = $(foreach vt,L R SL,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2[12]*)) \
	$(TOP_LIB_DIR)/fakeregfile_128x64.lib

TOP_VIEW_FILES = $(TOP_VIEWS)/qdm_bank.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/qdm_bank_$(corner).lib)

.PHONY: bank-views
bank-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/qdm_bank_%.lib: $(TOP_BANK_ODB) $(call content_stamp,bank_views,$(TOP_BANK_SDC) $(TOP_HOME)/bank_views.tcl)
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) VIEW_LIBS='$(call top_view_libs,$*)' \
	VIEW_CLOCK_PORTS=clk VIEW_CLOCK_TREE=$(TOP_BANK_CLOCK_TREE) VIEW_LEF_CORNER=SS \
	BANK_ODB=$(TOP_BANK_ODB) BANK_SPEF=$(TOP_BANK_SPEF) BANK_SDC=$(TOP_BANK_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_CORES) $(TOP_HOME)/bank_views.tcl > $(TOP_VIEWS)/qdm_bank_$*.log 2>&1

$(TOP_VIEWS)/qdm_bank.lef: $(TOP_VIEWS)/qdm_bank_SS.lib

# placed timing at SS and the worst paths of each kind
TOP_REPORT_LIBS = $(filter-out %fakeregfile_128x64.lib,$(call top_view_libs,SS)) $(TOP_VIEWS)/qdm_bank_SS.lib

TOP_PLACE_REPORT = TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_LIBS='$(TOP_REPORT_LIBS)' TOP_SDC=$(TOP_ROOT)/constraints/qdm_top.func.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_CORES) $(TOP_HOME)/report_place.tcl > $(TOP_REPORTS)/3_place_timing.rpt 2>&1

# flow stages, each saving its database; each starts again when its own
# inputs or an earlier stage change
TOP_SOURCES ?= $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_ROOT)/rtl/top/*.sv)
TOP_SDC = $(TOP_ROOT)/constraints/qdm_top.func.sdc
TOP_SETTINGS = $(TOP_HOME)/config.mk $(TOP_HOME)/outline.tcl $(TOP_HOME)/../common/asap7_config.mk \
	$(TOP_HOME)/../common/asap7.mk $(TOP_HOME)/../common/wire_rc.tcl
TOP_FLOORPLAN_SCRIPTS = $(TOP_HOME)/scan_swap.tcl $(TOP_HOME)/banks.tcl $(TOP_HOME)/keepouts.tcl \
	$(TOP_HOME)/pdn.tcl $(TOP_HOME)/pdn_post.tcl
TOP_PLACE_SCRIPTS = $(TOP_HOME)/pins.tcl $(TOP_HOME)/margins.tcl $(TOP_HOME)/bank_buffers.tcl $(TOP_HOME)/crossings.tcl

.PHONY: top-synth top-floorplan top-place top-place-report top-grt top-picture

top-synth: $(TOP_RESULTS)/1_synth.odb
$(TOP_RESULTS)/1_synth.odb: $(call content_stamp,top_synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SETTINGS)) $(TOP_VIEW_FILES)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	TOP_ODB=$@ openroad -no_init -exit $(TOP_HOME)/count_cells.tcl \
		| grep -E '^(cells|area|flops|vt)' | tee $(TOP_REPORTS)/top_cells.txt

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call content_stamp,top_floorplan,$(TOP_FLOORPLAN_SCRIPTS))
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' POST_PDN_TCL=$(TOP_HOME)/pdn_post.tcl do-floorplan

top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content_stamp,top_place,$(TOP_PLACE_SCRIPTS))
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place
	$(TOP_PLACE_REPORT)
	TOP_ODB=$@ openroad -no_init -exit $(TOP_HOME)/count_cells.tcl \
		| grep -E '^(cells|area|flops|vt)' > $(TOP_REPORTS)/top_cells_placed.txt

top-place-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_PLACE_REPORT)

# wires across each channel and bank row at the middle of every bank column, from the flow's
# global route
top-grt: $(TOP_RESULTS)/5_1_grt.odb
	TOP_ODB=$< TOP_GUIDE=$(TOP_RESULTS)/route.guide TOP_REPORTS=$(TOP_REPORTS) openroad -no_init -exit \
		$(TOP_HOME)/congestion.tcl > $(TOP_REPORTS)/congestion.log 2>&1

# routed wire length by layer of the clock nets and of the nets into the banks (wire_layers.tcl)
TOP_WIRE_DB ?= $(TOP_WORK)/results/asap7/qdm_top/swap/6_final.odb

.PHONY: top-wire-layers
top-wire-layers: $(TOP_WIRE_DB)
	TOP_ODB=$< openroad -no_init -exit $(TOP_HOME)/wire_layers.tcl > $(TOP_WORK)/wire_layers.txt 2>&1 \
		|| { tail -n 20 $(TOP_WORK)/wire_layers.txt; exit 1; }
	grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(TOP_WORK)/wire_layers.txt

# layout picture of the placed top, or of another stage's database
TOP_PICTURE ?= $(TOP_WORK)/qdm_top_place.png
TOP_PICTURE_DB ?= $(TOP_RESULTS)/3_place.odb

top-picture: $(TOP_PICTURE_DB)
	TOP_ODB=$< PICTURE_BOXES=$(TOP_REPORTS)/3_place_boxes.txt \
	openroad -no_init -exit $(TOP_HOME)/picture.tcl > $(TOP_REPORTS)/3_place_picture.log 2>&1
	klayout -zz -r $(TOP_HOME)/picture.py -rd boxes=$(TOP_REPORTS)/3_place_boxes.txt -rd png=$(TOP_PICTURE)

# clock tree, routing and the final database
include $(TOP_HOME)/layout.mk
include $(TOP_HOME)/route.mk
include $(TOP_HOME)/finish.mk
TOP_CTS_SCRIPTS = $(TOP_HOME)/layout.mk $(TOP_HOME)/cts_pre.tcl $(TOP_HOME)/cts_balance.tcl $(TOP_HOME)/port_clocks.tcl $(TOP_HOME)/scan_stitch.tcl $(TOP_HOME)/../common/port_buffers.tcl $(TOP_HOME)/cts_post.tcl $(TOP_HOME)/../common/cts_repair.tcl
TOP_FINISH_SCRIPTS = $(TOP_HOME)/layout.mk $(TOP_HOME)/finish.mk $(TOP_HOME)/final_rc.tcl

.PHONY: top-cts top-grt-stage top-route top-final

top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content_stamp,top_cts,$(TOP_CTS_SCRIPTS))
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) do-cts

top-grt-stage: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content_stamp,top_route,$(TOP_HOME)/route.mk $(TOP_HOME)/grt_pre.tcl $(TOP_HOME)/grt_post.tcl $(TOP_HOME)/route_layers.tcl)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) $(TOP_ROUTE_ARGS) do-5_1_grt

top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) $(TOP_ROUTE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_BANK_GDS) $(call content_stamp,top_final,$(TOP_FINISH_SCRIPTS))
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) $(TOP_FINISH_ARGS) do-finish do-gds

# timing closure on the routed top in three rounds (closure.tcl): the first on the flow's extraction,
# each later one on an extraction of the round before, whose detours left slew misses that the
# first round's placement estimates had not shown (run top-route-6). Then the final report and GDS.
TOP_CLOSURE_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/closure
TOP_CLOSURE_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) $(TOP_FINISH_ARGS) \
	CLOSURE_RESULTS=$(TOP_CLOSURE_RESULTS)
TOP_CLOSURE_SCRIPTS = $(TOP_HOME)/closure.tcl $(TOP_HOME)/clock_split.tcl $(TOP_HOME)/cross_drivers.tcl \
	$(TOP_HOME)/closure_extract.tcl $(TOP_HOME)/route_layers.tcl $(TOP_HOME)/route_retry.tcl

.PHONY: top-closure
top-closure: $(TOP_CLOSURE_RESULTS)/6_final.gds

$(TOP_CLOSURE_RESULTS)/round1.odb: $(TOP_RESULTS)/6_final.gds $(call content_stamp,top_closure,$(TOP_CLOSURE_SCRIPTS))
	mkdir -p $(TOP_CLOSURE_RESULTS)
	$(TOP_CLOSURE_ORFS) CLOSURE_START=6_final CLOSURE_SPEF=$(TOP_RESULTS)/6_final.spef CLOSURE_CLOCK_SPLIT=1 \
		CLOSURE_OUTPUT=round1 run RUN_SCRIPT=$(TOP_HOME)/closure.tcl RUN_LOG_NAME_STEM=closure_round1

$(TOP_CLOSURE_RESULTS)/round1.spef: $(TOP_CLOSURE_RESULTS)/round1.odb
	$(TOP_CLOSURE_ORFS) CLOSURE_START=../closure/round1 CLOSURE_OUTPUT=round1 \
		run RUN_SCRIPT=$(TOP_HOME)/closure_extract.tcl RUN_LOG_NAME_STEM=closure_extract

$(TOP_CLOSURE_RESULTS)/round2.odb: $(TOP_CLOSURE_RESULTS)/round1.spef
	$(TOP_CLOSURE_ORFS) CLOSURE_START=../closure/round1 CLOSURE_SPEF=$(TOP_CLOSURE_RESULTS)/round1.spef CLOSURE_CLOCK_SPLIT=0 \
		CLOSURE_OUTPUT=round2 run RUN_SCRIPT=$(TOP_HOME)/closure.tcl RUN_LOG_NAME_STEM=closure_round2

# A third round on the extraction of the second, which left 30 setup misses of up to 23 ps and
# 18 slew misses after its routing (run top-route-9, first sign-off). Then the net names.
$(TOP_CLOSURE_RESULTS)/round2.spef: $(TOP_CLOSURE_RESULTS)/round2.odb
	$(TOP_CLOSURE_ORFS) CLOSURE_START=../closure/round2 CLOSURE_OUTPUT=round2 \
		run RUN_SCRIPT=$(TOP_HOME)/closure_extract.tcl RUN_LOG_NAME_STEM=closure_extract2

$(TOP_CLOSURE_RESULTS)/6_1_fill.odb: $(TOP_CLOSURE_RESULTS)/round2.spef $(call content_stamp,top_names,$(TOP_HOME)/closure_names.tcl)
	$(TOP_CLOSURE_ORFS) CLOSURE_START=../closure/round2 CLOSURE_SPEF=$(TOP_CLOSURE_RESULTS)/round2.spef CLOSURE_CLOCK_SPLIT=0 \
		CLOSURE_OUTPUT=round3 run RUN_SCRIPT=$(TOP_HOME)/closure.tcl RUN_LOG_NAME_STEM=closure_round3
	$(TOP_CLOSURE_ORFS) CLOSURE_START=../closure/round3 CLOSURE_OUTPUT=6_1_fill \
		run RUN_SCRIPT=$(TOP_HOME)/closure_names.tcl RUN_LOG_NAME_STEM=closure_names
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_CLOSURE_RESULTS)/5_route.sdc

$(TOP_CLOSURE_RESULTS)/6_final.gds: $(TOP_CLOSURE_RESULTS)/6_1_fill.odb
	$(TOP_CLOSURE_ORFS) FLOW_VARIANT=closure do-6_final.sdc do-6_report do-gds

# repair on the closure's own extraction (repair.tcl), then the final report and GDS
TOP_REPAIR_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/repair
TOP_REPAIR_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_ARGS) $(TOP_FINISH_ARGS)
TOP_REPAIR_SCRIPTS = $(TOP_HOME)/repair.tcl $(TOP_HOME)/repair_clocks.tcl $(TOP_HOME)/route_layers.tcl $(TOP_HOME)/route_retry.tcl

.PHONY: top-repair top-repair-final
top-repair: $(TOP_REPAIR_RESULTS)/6_final.gds

$(TOP_REPAIR_RESULTS)/6_1_fill.odb: $(TOP_CLOSURE_RESULTS)/6_final.gds $(call content_stamp,top_repair,$(TOP_REPAIR_SCRIPTS))
	mkdir -p $(TOP_REPAIR_RESULTS)
	$(TOP_REPAIR_ORFS) REPAIR_RESULTS=$(TOP_REPAIR_RESULTS) REPAIR_START=../closure/6_final \
		REPAIR_SPEF=$(TOP_CLOSURE_RESULTS)/6_final.spef \
		REPAIR_OUTPUT=6_1_fill run RUN_SCRIPT=$(TOP_HOME)/repair.tcl RUN_LOG_NAME_STEM=repair
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_REPAIR_RESULTS)/5_route.sdc

$(TOP_REPAIR_RESULTS)/6_final.gds: $(TOP_REPAIR_RESULTS)/6_1_fill.odb
	$(TOP_REPAIR_ORFS) FLOW_VARIANT=repair do-6_final.sdc do-6_report do-gds

# A second repair on the first one's extraction (repair_final.tcl), not yet part of the top's
# result: its detailed route had 18,199 markers at a tenth of its first pass and was stopped
# (run top-route-10).
TOP_REPAIR_FINAL_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/repair_final
top-repair-final: $(TOP_REPAIR_FINAL_RESULTS)/6_final.gds

$(TOP_REPAIR_FINAL_RESULTS)/start.spef: $(TOP_REPAIR_RESULTS)/6_1_fill.odb
	mkdir -p $(TOP_REPAIR_FINAL_RESULTS)
	$(TOP_REPAIR_ORFS) CLOSURE_RESULTS=$(TOP_REPAIR_FINAL_RESULTS) CLOSURE_START=../repair/6_1_fill CLOSURE_OUTPUT=start \
		run RUN_SCRIPT=$(TOP_HOME)/closure_extract.tcl RUN_LOG_NAME_STEM=repair_extract

$(TOP_REPAIR_FINAL_RESULTS)/6_1_fill.odb: $(TOP_REPAIR_FINAL_RESULTS)/start.spef $(call content_stamp,top_repair_final,$(TOP_HOME)/repair_final.tcl)
	$(TOP_REPAIR_ORFS) REPAIR_RESULTS=$(TOP_REPAIR_FINAL_RESULTS) REPAIR_START=../repair/6_1_fill \
		REPAIR_SPEF=$(TOP_REPAIR_FINAL_RESULTS)/start.spef REPAIR_DRC_REPORT=$(TOP_REPORTS)/repair_route_drc.rpt \
		REPAIR_OUTPUT=6_1_fill run RUN_SCRIPT=$(TOP_HOME)/repair_final.tcl RUN_LOG_NAME_STEM=repair_final
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_REPAIR_FINAL_RESULTS)/5_route.sdc

$(TOP_REPAIR_FINAL_RESULTS)/6_final.gds: $(TOP_REPAIR_FINAL_RESULTS)/6_1_fill.odb
	$(TOP_REPAIR_ORFS) FLOW_VARIANT=repair_final do-6_final.sdc do-6_report do-gds

# placement estimates against the extraction of the routed top, net by net, at SS
.PHONY: top-rc-correlation
top-rc-correlation: $(TOP_CLOSURE_RESULTS)/6_final.gds
	for source in estimate spef; do \
	  RC_SOURCE=$$source RC_LIBS='$(TOP_REPORT_LIBS)' RC_DB=$(TOP_CLOSURE_RESULTS)/6_final.odb RC_SDC=$(TOP_SDC) \
	  RC_SPEF=$(TOP_CLOSURE_RESULTS)/6_final.spef RC_OUTPUT=$(TOP_REPORTS)/rc_$$source.tsv \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=$(TOP_HOME)/../common/wire_rc.tcl \
	  openroad -no_init -exit -threads $(TOP_CORES) $(TOP_HOME)/rc_correlation.tcl > $(TOP_REPORTS)/rc_$$source.log 2>&1 \
	  || exit 1; \
	done
	tclsh $(TOP_HOME)/rc_compare.tcl $(TOP_REPORTS)/rc_estimate.tsv $(TOP_REPORTS)/rc_spef.tsv \
		| tee $(TOP_REPORTS)/rc_correlation.txt

# repeaters on the clock trunk nets over 300 ps at their leaf inputs (trunk.tcl), then the
# final report, extraction and GDS
TOP_TRUNK_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/trunk

.PHONY: top-trunk
top-trunk: $(TOP_TRUNK_RESULTS)/6_final.gds

$(TOP_TRUNK_RESULTS)/6_1_fill.odb: $(TOP_REPAIR_RESULTS)/6_final.gds \
		$(call content_stamp,top_trunk,$(TOP_HOME)/trunk.tcl $(TOP_HOME)/repair_clocks.tcl $(TOP_HOME)/route_layers.tcl $(TOP_HOME)/route_retry.tcl)
	mkdir -p $(TOP_TRUNK_RESULTS)
	$(TOP_REPAIR_ORFS) TRUNK_RESULTS=$(TOP_TRUNK_RESULTS) TRUNK_START=../repair/6_final \
		TRUNK_SPEF=$(TOP_REPAIR_RESULTS)/6_final.spef \
		TRUNK_OUTPUT=6_1_fill run RUN_SCRIPT=$(TOP_HOME)/trunk.tcl RUN_LOG_NAME_STEM=trunk
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_TRUNK_RESULTS)/5_route.sdc

$(TOP_TRUNK_RESULTS)/6_final.gds: $(TOP_TRUNK_RESULTS)/6_1_fill.odb
	$(TOP_REPAIR_ORFS) FLOW_VARIANT=trunk do-6_final.sdc do-6_report do-gds

# Vt trims of the trunk repeaters and Vt swaps for the last setup misses (swap.tcl), then the
# final report and GDS
TOP_SWAP_RESULTS = $(TOP_WORK)/results/asap7/qdm_top/swap

.PHONY: top-swap
top-swap: $(TOP_SWAP_RESULTS)/6_final.gds

$(TOP_SWAP_RESULTS)/6_1_fill.odb: $(TOP_TRUNK_RESULTS)/6_final.gds \
		$(call content_stamp,top_swap,$(TOP_HOME)/swap.tcl $(TOP_HOME)/repair_clocks.tcl $(TOP_HOME)/route_layers.tcl $(TOP_HOME)/route_retry.tcl)
	mkdir -p $(TOP_SWAP_RESULTS)
	$(TOP_REPAIR_ORFS) SWAP_RESULTS=$(TOP_SWAP_RESULTS) SWAP_START=../trunk/6_final \
		SWAP_SPEF=$(TOP_TRUNK_RESULTS)/6_final.spef SWAP_TARGETS=$(TOP_TRUNK_RESULTS)/trunk_targets.tcl \
		SWAP_OUTPUT=6_1_fill run RUN_SCRIPT=$(TOP_HOME)/swap.tcl RUN_LOG_NAME_STEM=swap
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_SWAP_RESULTS)/5_route.sdc

$(TOP_SWAP_RESULTS)/6_final.gds: $(TOP_SWAP_RESULTS)/6_1_fill.odb
	$(TOP_REPAIR_ORFS) FLOW_VARIANT=swap do-6_final.sdc do-6_report do-gds

$(TOP_SWAP_RESULTS)/6_final.odb $(TOP_SWAP_RESULTS)/6_final.spef: $(TOP_SWAP_RESULTS)/6_final.gds ;
