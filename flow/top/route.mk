# settings of the routing stages

# Global route keeps some overflow, about 270 of it at the banks' pin edges where the abstract
# blocks M1 to M5 around the pins (run top-route-3), and detailed routing takes the rest.
TOP_ROUTE_ARGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose' \
	PRE_GLOBAL_ROUTE_TCL=$(TOP_HOME)/grt_pre.tcl
