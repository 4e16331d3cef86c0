# settings of the stages after placement, passed on the flow's command line

# Hold is repaired at FF from the tree on, so these stages see both corners. Placement repairs
# setup at SS alone.
BANK_LAYOUT_ARGS = CORNERS='slow fast' \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	SKIP_REPORT_METRICS=1

# clock tree
BANK_LAYOUT_ARGS += CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
	PRE_CTS_TCL=$(BANK_HOME)/cts_pre.tcl \
	POST_CTS_TCL=$(BANK_HOME)/cts_post.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	FLOW_SDC=$(BANK_SDC) FLOW_COMMON=$(BANK_HOME)/../common FLOW_BANK=$(BANK_HOME) \
	SETUP_SLACK_MARGIN=25 \
	HOLD_SLACK_MARGIN=10
