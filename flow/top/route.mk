# settings of the routing stages

# Global route keeps some overflow, about 270 of it at the banks' pin edges where the abstract
# blocks M1 to M5 around the pins (run top-route-3), and detailed routing takes the rest. Twenty
# rounds ended with more overflow than ten.
TOP_ROUTE_ARGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose' \
	PRE_GLOBAL_ROUTE_TCL=$(TOP_HOME)/grt_pre.tcl POST_GLOBAL_ROUTE_TCL=$(TOP_HOME)/grt_post.tcl

# The platform has no antenna diode, so the repair at global route can insert nothing. With the
# overflow left, the estimate after it then found no routes (EST-0005) and the stage failed after
# 56 minutes (run top-route-3).
TOP_ROUTE_ARGS += SKIP_ANTENNA_REPAIR=1
