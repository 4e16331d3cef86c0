# With M7 as the top routing layer, global route gave M7 over the banks almost no capacity: it used
# 1.6% of M7's tracks, sent the wires between the spine and the margins down the column channels
# on M3, up to 113 um of M3 and 30 um of detour each, and their slew reached 1.10 ns at SS (run
# top-route-8). With M8 in its range at no capacity, M7's resources rose by 16%, the same nets
# route straight over the banks on M7, and the overflow on that run's tree database fell from 367
# to 1. The detailed router keeps M2 to M7, since the block's layer range is narrowed again after
# global route.
# Clock nets keep the platform's M4 as their lowest layer. Given M2 like the signals, run
# top-route-13's tree had 4,069 um of its 8,930 um of clock wire on M2 and 2,082 on M3 (46 and 36
# ohm/um, where the tree was built on M5's 19), and the leaf of the west port registers of enqueue
# lane 2 came 129 ps after its feed at FF, over 69 um of M2 and 57 um of M3.
proc widen_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0

  # the column channels keep only M7 for vertical wires
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "qdm_bank"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels 0
  dict for {bottom boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
      lassign [lindex $boxes $i] west south x_min north
      set x_max [lindex $boxes [expr {$i + 1}] 0]
      set region [lmap value [list $x_min $south $x_max $north] {ord::dbu_to_microns $value}]
      foreach layer {M3 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      incr channels
    }
  }
  utl::info FLW 985 "$channels column channels keep only M7 for vertical wires"
}

proc narrow_route_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
