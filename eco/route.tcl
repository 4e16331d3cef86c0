# revision's edits with their global route, on the routed base
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_edit.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
utl::info FLW 926 "[detailed_route_num_drvs] routing violations after the detailed route"
if {![design_is_routed]} {
  utl::error FLW 927 "unrouted nets after the detailed route"
}

# fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_route.odb
