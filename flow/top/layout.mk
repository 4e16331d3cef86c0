# settings of the stages after placement, passed on the flow's command line

# clock tree
TOP_LAYOUT_ARGS = CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
	PRE_CTS_TCL=$(TOP_HOME)/cts_pre.tcl FLOW_TOP=$(TOP_HOME) \
	POST_CTS_TCL=$(TOP_HOME)/cts_post.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	FLOW_SDC=$(TOP_SDC) \
	FLOW_COMMON=$(TOP_HOME)/../common \
	SETUP_SLACK_MARGIN=10

# reports
TOP_LAYOUT_ARGS += PRE_FINAL_REPORT_TCL=$(TOP_HOME)/final_rc.tcl
