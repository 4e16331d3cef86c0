# one round of timing closure on the routed top, with the parasitics extracted from its start
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSURE_START).odb $::env(CLOSURE_START).sdc
set closure_dir $::env(CLOSURE_RESULTS)
file mkdir $closure_dir

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOSURE_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# pins and places of every signal net, to find the nets that repair changes
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
remove_fillers
set before [net_signatures $block]

source $::env(FLOW_TOP)/route_layers.tcl
source $::env(FLOW_TOP)/route_retry.tcl
widen_route_layers
global_route -start_incremental
if {$::env(CLOSURE_CLOCK_SPLIT)} {
  source $::env(FLOW_TOP)/clock_split.tcl
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
source $::env(FLOW_TOP)/cross_drivers.tcl
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# 10 ps more hold margin at the banks' inputs, as in the tree stage
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]
repair_timing -hold -hold_margin 5 -verbose

# The nets that repair makes have no extracted wires, and the first round
# left 274 slew misses of up to 1.1 ns on them. A second pass estimates
# every wire from placement and mends their slew.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose

# wires of changed nets go, so that the router connects them again
set changed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 990 "$changed nets changed by the closure round"

# with no net changed the route stands
if {$changed > 0} {
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  narrow_route_layers
  detailed_route_retrying -output_drc $::env(REPORTS_DIR)/closure_route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $closure_dir/$::env(CLOSURE_OUTPUT).odb
write_sdc -no_timestamp $closure_dir/$::env(CLOSURE_OUTPUT).sdc
