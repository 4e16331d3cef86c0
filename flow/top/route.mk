# settings of the routing stages

# Global route is left with overflow at the east end of the spine after ten rounds (1,623 left
# after twenty in run top-route-2), and detailed routing takes the rest.
TOP_ROUTE_ARGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose' \
	PRE_GLOBAL_ROUTE_TCL=$(TOP_HOME)/grt_pre.tcl
