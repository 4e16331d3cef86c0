HANDOFF_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_HOME)/../..)
include $(HANDOFF_HOME)/../common/asap7.mk

HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CORES ?= 2
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# final databases, each a folder with 6_final.odb, 6_final.gds and 6_final.spef
HANDOFF_BASE_BANK ?= $(HANDOFF_ROOT)/build/orfs/bank/results/asap7/qdm_bank/base
HANDOFF_BASE_TOP ?= $(HANDOFF_ROOT)/build/orfs/top/results/asap7/qdm_top/swap
HANDOFF_ECO_BANK ?= $(HANDOFF_BASE_BANK)
HANDOFF_ECO_TOP ?= $(HANDOFF_ROOT)/build/orfs/top/results/asap7/qdm_top/eco

# constraints, one file a mode, told apart by the ending .func.sdc or .shift.sdc. The ECO
# revision's are those under build/eco/constraints, else those that eco/eco.mk writes.
HANDOFF_BANK_SDC ?= $(addprefix $(HANDOFF_ROOT)/constraints/qdm_bank.,func.sdc shift.sdc)
HANDOFF_BASE_TOP_SDC ?= $(addprefix $(HANDOFF_ROOT)/constraints/qdm_top.,func.sdc shift.sdc)
HANDOFF_ECO_TOP_SDC ?= $(or $(wildcard $(HANDOFF_ROOT)/build/eco/constraints/*.sdc), \
	$(strip $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)), \
	$(addprefix $(HANDOFF_ROOT)/build/eco/constraints/qdm_top.,func.sdc shift.sdc))

# The flow closes the base top with the ECO revision's west input and response budgets. The
# base's hand-off SDC carries its own 470 ps instead.
HANDOFF_BASE_TOP_PATCH = $(HANDOFF_HOME)/qdm_top.func.base.patch

handoff_db.base.qdm_bank = $(HANDOFF_BASE_BANK)
handoff_db.base.qdm_top = $(HANDOFF_BASE_TOP)
handoff_db.eco.qdm_bank = $(HANDOFF_ECO_BANK)
handoff_db.eco.qdm_top = $(HANDOFF_ECO_TOP)
handoff_sdc.base.qdm_bank = $(HANDOFF_BANK_SDC)
handoff_sdc.base.qdm_top = $(HANDOFF_BASE_TOP_SDC)
handoff_sdc.eco.qdm_bank = $(HANDOFF_BANK_SDC)
handoff_sdc.eco.qdm_top = $(HANDOFF_ECO_TOP_SDC)
handoff_patch.base.qdm_top.func = $(HANDOFF_BASE_TOP_PATCH)
handoff_clocks.qdm_bank = clk
handoff_clocks.qdm_top = clk ts_clk
handoff_exact.qdm_bank = M6

# Liberty of the cells at corner $(1), and of the macros that level $(2) of revision $(3) holds
handoff_cell_libs = $(foreach vt,L R SL,$(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2[12]*))
handoff_macro_libs = $(if $(filter qdm_top,$(2)),$(HANDOFF_DIR)/$(3)/qdm_bank/qdm_bank_$(1).lib, \
	$(HANDOFF_LIB_DIR)/fakeregfile_128x64.lib)

HANDOFF_VIEWS = .gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc .shift.sdc .pins.csv

# views of level $(2) in revision $(1)
define handoff_level
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),$(HANDOFF_VIEWS))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(handoff_db.$(1).$(2))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@.part && mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).spef: $(handoff_db.$(1).$(2))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@.part && mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(handoff_db.$(1).$(2))/6_final.odb $(call content_stamp,handoff_abstract,$(HANDOFF_HOME)/abstract.tcl)
	mkdir -p $$(@D) $(HANDOFF_DIR)/log/$(1)
	VIEW_ODB=$$< VIEW_LEF=$$@.part VIEW_EXACT_LAYERS='$(handoff_exact.$(2))' \
	openroad -no_init -exit -threads $(HANDOFF_CORES) $(HANDOFF_HOME)/abstract.tcl \
		> $(HANDOFF_DIR)/log/$(1)/$(2)_lef.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/log/$(1)/$(2)_lef.log; exit 1; }
	mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(handoff_db.$(1).$(2))/6_final.odb $(call content_stamp,handoff_netlist,$(HANDOFF_HOME)/netlist.tcl)
	mkdir -p $$(@D) $(HANDOFF_DIR)/log/$(1)
	VIEW_ODB=$$< VIEW_NETLIST=$$@.part \
	openroad -no_init -exit -threads $(HANDOFF_CORES) $(HANDOFF_HOME)/netlist.tcl \
		> $(HANDOFF_DIR)/log/$(1)/$(2)_netlist.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/log/$(1)/$(2)_netlist.log; exit 1; }
	mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).pins.csv: $(handoff_db.$(1).$(2))/6_final.odb $(call content_stamp,handoff_pins,$(HANDOFF_HOME)/pins.tcl)
	mkdir -p $$(@D) $(HANDOFF_DIR)/log/$(1)
	PINS_ODB=$$< PINS_CSV=$$@.part \
	openroad -no_init -exit $(HANDOFF_HOME)/pins.tcl \
		> $(HANDOFF_DIR)/log/$(1)/$(2)_pins.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/log/$(1)/$(2)_pins.log; exit 1; }
	mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(handoff_db.$(1).$(2))/6_final.odb $(handoff_db.$(1).$(2))/6_final.spef \
		$(HANDOFF_DIR)/$(1)/$(2)/$(2).func.sdc $(call handoff_macro_libs,%,$(2),$(1)) \
		$(call content_stamp,handoff_views,$(HANDOFF_HOME)/views.tcl)
	mkdir -p $$(@D) $(HANDOFF_DIR)/log/$(1)
	VIEW_CORNER=$$* VIEW_DESIGN=$(2) VIEW_ODB=$$< VIEW_SPEF=$(handoff_db.$(1).$(2))/6_final.spef \
	VIEW_SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(2).func.sdc VIEW_CLOCK_PORTS='$(handoff_clocks.$(2))' \
	VIEW_LIBS='$$(call handoff_cell_libs,$$*) $$(call handoff_macro_libs,$$*,$(2),$(1))' VIEW_LIB=$$@.part \
	openroad -no_init -exit -threads $(HANDOFF_CORES) $(HANDOFF_HOME)/views.tcl \
		> $(HANDOFF_DIR)/log/$(1)/$(2)_$$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/log/$(1)/$(2)_$$*.log; exit 1; }
	mv $$@.part $$@
endef

# The SDC of mode $(3) of level $(2) in revision $(1). A copy that comes out unchanged keeps its
# date, so the views that read it are not made again.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(3).sdc: $(firstword $(filter %.$(3).sdc,$(handoff_sdc.$(1).$(2))) \
		$(HANDOFF_DIR)/no-$(3)-sdc-for-$(1)-$(2)) $(handoff_patch.$(1).$(2).$(3))
	mkdir -p $$(@D)
	$(if $(handoff_patch.$(1).$(2).$(3)),patch --fuzz=0 -s -r - -o - $$< $(handoff_patch.$(1).$(2).$(3)),cat $$<) > $$@.part
	cmp -s $$@.part $$@ && rm $$@.part || mv $$@.part $$@
endef

$(foreach revision,base eco,$(foreach level,qdm_bank qdm_top, \
	$(eval $(call handoff_level,$(revision),$(level))) \
	$(foreach mode,func shift,$(eval $(call handoff_sdc,$(revision),$(level),$(mode))))))

.PHONY: handoff handoff-base handoff-eco handoff-pins-test
handoff: handoff-base handoff-eco

# the pin table must refuse a database with an unplaced pin
HANDOFF_TEST_DIR ?= $(HANDOFF_ROOT)/build/handoff_test
handoff-pins-test:
	mkdir -p $(HANDOFF_TEST_DIR)
	CASE_DIR=$(HANDOFF_TEST_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit $(HANDOFF_ROOT)/tests/cases/handoff/pins_cases.tcl > $(HANDOFF_TEST_DIR)/cases.log 2>&1
	PINS_ODB=$(HANDOFF_TEST_DIR)/placed.odb PINS_CSV=$(HANDOFF_TEST_DIR)/placed.csv \
	openroad -no_init -exit $(HANDOFF_HOME)/pins.tcl > $(HANDOFF_TEST_DIR)/placed.log 2>&1
	diff $(HANDOFF_ROOT)/tests/cases/handoff/placed.csv $(HANDOFF_TEST_DIR)/placed.csv
	for case in unplaced off_edge; do \
	  if PINS_ODB=$(HANDOFF_TEST_DIR)/$$case.odb PINS_CSV=$(HANDOFF_TEST_DIR)/$$case.csv \
	    openroad -no_init -exit $(HANDOFF_HOME)/pins.tcl > $(HANDOFF_TEST_DIR)/$$case.log 2>&1; then \
	    echo "pins.tcl accepted $$case.odb"; exit 1; \
	  fi; \
	  grep 'pin fault' $(HANDOFF_TEST_DIR)/$$case.log || exit 1; \
	done
