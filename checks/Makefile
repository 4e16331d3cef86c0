SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS := $(ROOT)/checks
OUT ?= $(ROOT)/build/checks
THREADS ?= 2
BANK_RESULTS ?= $(ROOT)/build/orfs/bank/results/asap7/qdm_bank/base
TOP_RESULTS ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/base

# The newest of the routed, clock-tree and placed databases: a later stage
# left from an earlier run is older than the stage rebuilt before it.
stages = $(wildcard $(1)/6_final.odb $(1)/4_cts.odb $(1)/3_place.odb)
latest = $(if $(call stages,$(1)),$(shell ls -t $(call stages,$(1)) | head -1),$(1)/3_place.odb)
BANK_DB ?= $(call latest,$(BANK_RESULTS))
# the top's repair on its closure, once it has been run, gives its final database
TOP_CLOSURE_DB ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/swap/6_final.odb
TOP_DB ?= $(if $(wildcard $(TOP_CLOSURE_DB)),$(TOP_CLOSURE_DB),$(call latest,$(TOP_RESULTS)))

# a script in the flow's environment of a level, with its logs under $(OUT)
flow_run = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(OUT)/orfs/$(1) NUM_CORES=$(THREADS) run \
	RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

.PHONY: targets flat-sta

# BANK_EDIT and TOP_EDIT name scripts that spoil a database first, for a test.
# Every level is checked even when an earlier one fails, and the run fails
# if any did.
targets:
	mkdir -p $(OUT)
	status=0; \
	echo "== qdm_bank floorplan, $(BANK_RESULTS)/3_place.odb"; \
	BANK_CHECK_DB=$(BANK_RESULTS)/3_place.odb $(call flow_run,bank,$(ROOT)/flow/bank/check_floorplan.tcl) || status=1; \
	echo "== qdm_bank targets, $(BANK_DB)"; \
	CHECK_DB=$(BANK_DB) CHECK_EDIT=$(BANK_EDIT) $(call flow_run,bank,$(CHECKS)/targets.tcl) || status=1; \
	echo "== qdm_top targets, $(TOP_DB)"; \
	CHECK_DB=$(TOP_DB) CHECK_EDIT=$(TOP_EDIT) $(call flow_run,top,$(CHECKS)/targets.tcl) || status=1; \
	exit $$status

# Flat timing, one mode and corner a session. Each level's netlist and
# parasitics are written from its database first. FLAT_EDIT names a script
# that spoils the timing, for a test.
FLAT_RUNS ?= func_SS shift_SS func_FF shift_FF

flat-sta:
	mkdir -p $(OUT)/flat_sta
	CHECK_DB=$(BANK_DB) FLAT_DIR=$(OUT)/flat $(call flow_run,bank,$(CHECKS)/flat_export.tcl) > $(OUT)/flat_sta/export_bank.log
	CHECK_DB=$(TOP_DB) FLAT_DIR=$(OUT)/flat $(call flow_run,top,$(CHECKS)/flat_export.tcl) > $(OUT)/flat_sta/export_top.log
	status=0; \
	for run in $(FLAT_RUNS); do \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_DIR=$(OUT)/flat FLAT_EDIT=$(FLAT_EDIT) \
	    sta -no_init -no_splash -exit $(CHECKS)/flat_sta.tcl > $(OUT)/flat_sta/$$run.log 2>&1 \
	    || { echo "$$run: sta exit $$?, report in $(OUT)/flat_sta/$$run.log"; status=1; }; \
	  sed -n '/^flat timing of/,/^clocks:/p; /^port reference:/p; /^== summary/,$$p' $(OUT)/flat_sta/$$run.log; \
	done; \
	exit $$status

# ECO revision targets, on the revision's database and constraints and on both
# levels' sign-off runs of the revision. ECO_EDIT names a script that spoils
# them first, for a test.
ECO_RESULTS ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/eco
ECO_START ?= $(ROOT)/build/orfs/top/results/asap7/qdm_top/swap/6_final.odb
ECO_VIEWS ?= $(ROOT)/build/orfs/top/views
ECO_BANK_DB ?= $(BANK_RESULTS)/6_final.odb
ECO_SIGNOFF ?= $(ROOT)/build/signoff
ECO_TOP_REPORT ?= $(ECO_SIGNOFF)/qdm_top_eco/report.json
ECO_BANK_REPORT ?= $(ECO_SIGNOFF)/qdm_bank_eco/report.json
ECO_LEVELS = $(ECO_TOP_REPORT) $(ECO_START) $(ECO_RESULTS)/6_final.odb \
	$(ECO_BANK_REPORT) $(ECO_BANK_DB) $(ECO_BANK_DB)

.PHONY: eco-targets
eco-targets:
	mkdir -p $(OUT)
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(ECO_RESULTS)/qdm_top_eco.func.sdc \
	CHECK_LEVELS='$(ECO_LEVELS)' CHECK_EDIT=$(ECO_EDIT) TOP_VIEWS=$(ECO_VIEWS) \
	$(call flow_run,top,$(CHECKS)/eco_targets.tcl) > $(OUT)/eco_targets.log 2>&1 \
	|| { grep -E '^[a-z_]+ .*(PASS|FAIL)$$|ECO targets|rror' $(OUT)/eco_targets.log; exit 1; }
	grep -E '^[a-z_]+ .*(PASS|FAIL)$$|ECO targets' $(OUT)/eco_targets.log
