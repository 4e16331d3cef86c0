# The tree's non-default rules are taken off before global route. With them every round that
# could not clear the overflow dropped the rule of one clock net and started ten rounds again,
# which took 30 minutes, and the incremental route after repair did not end in 23 minutes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 981 "$cleared nets routed with the default rule"

# M7 carries no cell pins at the top, only wires over the banks and through
# the channels, so it keeps all its tracks. At 15% the overflow was 22 cells
# over the lower-row banks, all of them M7 wires that detailed route placed
# without a marker (run top-route-18).
# M6 stays at 25%: at 15% its share of the overflow doubled (run top-route-3).
set_global_routing_layer_adjustment M7 0.0

# The strip along each bank's sides that its abstract leaves open, and the halo beside it, get
# obstructions on M3 and M5, so that vertical wires do not run down a bank's edge. An adjustment
# over a region that reaches into a bank underflowed the capacity.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu 1.1]
  set halo [ord::microns_to_dbu 1.0]
  foreach layer {M3 M5} {
    set routing_layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $routing_layer [expr {[$box xMin] - $halo}] [$box yMin] \
      [expr {[$box xMin] + $strip}] [$box yMax]
    odb::dbObstruction_create $block $routing_layer [expr {[$box xMax] - $strip}] [$box yMin] \
      [expr {[$box xMax] + $halo}] [$box yMax]
  }
}
source $::env(FLOW_TOP)/route_layers.tcl
widen_route_layers

# The flow's incremental routes after repair pass neither -allow_congestion
# nor a round count. Each then ran 50 rounds against the overflow left at the
# banks' pin edges, where the abstract blocks M1 to M5 around the M5 pins, and
# ended on GRT-0116 or had not ended after 30 minutes.
rename global_route flow_global_route
proc ::global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion -congestion_iterations 5
  }
  flow_global_route {*}$args
  # a copy after each repair, so that a failure later in the stage loses
  # no repair work
  if {"-end_incremental" in $args} {
    write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  }
}
