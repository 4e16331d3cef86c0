# A clock trunk net whose leaf-buffer inputs pass 300 ps of slew gets a repeater short of its
# sinks. clknet_4_12_0 and clknet_4_13_0 run about 80 um from their drivers in the channel between
# the bank rows to 18 leaf buffers each in the east margin, on M2 for most of the way, and gave
# up to 340 ps at the leaf inputs at FF (run top-route-11, limit 320 ps). Routing them on M4
# and above would take the 34 leaves 48 ps earlier and break setup, hold and the port-register
# skew, since the tree was balanced with the slow trunk (extraction with the trunk's resistance
# halved, run top-route-11). A BUFx4f 7 um west of the sinks keeps the trunk's delay: placement
# estimates scaled to the trunk's extraction give 135.6 ps against 130.3 ps without it, with
# 172 ps of slew at the leaves. The swap stage trims the rest on the extraction (swap.tcl), to
# the delay from the driver's input to the leaf outputs that the trunk has here, at SS and at FF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_START).odb $::env(TRUNK_START).sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRUNK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_TOP)/repair_clocks.tcl
report_worst_slack -max
report_worst_slack -min
report_port_clocks

set slew_limit 300.0
set repeater_cell BUFx4f_ASAP7_75t_L
set setback [ord::microns_to_dbu 7.0]

# trunk nets: clock nets from a tree buffer to leaf buffers, with a leaf input over the limit;
# the tree's dummy loads (clkload*) sit at the driver and stay on its side
set trunks {}
foreach net [$block getNets] {
  if {![string match clknet_*_clk_regs [$net getName]] || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || $worst <= $slew_limit} {
    continue
  }
  # late arrivals are the slow corner's, early ones the fast corner's
  set input [get_pins [[$driver getInst] getName]/A]
  set outputs [lmap pin $loads {get_pins [get_full_name [get_cells -of_objects $pin]]/Y}]
  set delays {}
  foreach {pins kind} [list $loads max $outputs max $outputs min] {
    set arrivals [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
    lappend delays [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property $input arrival_${kind}_rise]}]
  }
  lassign $delays delay slow fast
  utl::info FLW 1001 [format "%s: %d leaf inputs, worst slew %.1f ps, %.1f ps from its driver's input to the leaf inputs, %.1f ps at SS and %.1f ps at FF to the leaf outputs" \
    [$net getName] [llength $loads] $worst $delay $slow $fast]
  lappend trunks [list $net $driver $loads $slow $fast]
}
if {[llength $trunks] == 0} {
  utl::warn FLW 1002 "no clock trunk net over $slew_limit ps"
}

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

remove_fillers
set before [net_signatures $block]
source $::env(FLOW_TOP)/route_layers.tcl
source $::env(FLOW_TOP)/route_retry.tcl
widen_route_layers
global_route -start_incremental

# The repeater sits on its driver's row, 7 um short of the sinks' bounding box.
# The trunk's delay from its driver's input to the mean of its leaf outputs, at SS and FF, is the
# swap stage's target for the repeater's trim. The leaves' own delay counts because it follows
# their input slew, which the repeater sharpens (run top-route-12 trimmed to the leaf inputs and
# left the leaf outputs 19 ps early at SS and 37 ps at FF).
set targets [open $::env(TRUNK_RESULTS)/trunk_targets.tcl w]
puts $targets "# written by flow/top/trunk.tcl: delay to the leaf outputs before the repeater, in ps"
set index 0
foreach trunk $trunks {
  lassign $trunk net driver loads slow fast
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  foreach pin $loads {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  if {$driver_x < $x_min} {
    set x [expr {$x_min - $setback}]
  } elseif {$driver_x > $x_max} {
    set x [expr {$x_max + $setback}]
  } else {
    set x $driver_x
  }
  set name trunk_repeater_$index
  # insert_buffer adds a count to the names it is given, so the names are set afterwards
  set inst [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name $name -net_name ${name}_net]
  set repeater [$block findInst [get_full_name $inst]]
  set repeater_net [[$repeater findITerm Y] getNet]
  $repeater rename $name
  $repeater_net rename ${name}_net
  $repeater_net setSigType CLOCK
  utl::info FLW 1003 [format "%s: %s %s at %.2f %.2f um before its %d leaf inputs" [$net getName] \
    $name $repeater_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $driver_y] [llength $loads]]
  puts $targets [format "dict set ::trunk_targets %s {driver %s slow %.2f fast %.2f}" $name [[$driver getInst] getName] $slow $fast]
  incr index
}
close $targets
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 1004 "$changed nets changed by the trunk repeaters"

# with no net changed the route stands, and a detailed route of the whole top would take 17 min
if {$changed > 0} {
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  narrow_route_layers
  detailed_route_retrying -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt -verbose 1
  utl::info FLW 1005 "[detailed_route_num_drvs] routing violations after the detailed route"
}

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::warn FLW 1006 "[llength $open] nets without wires after routing: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TRUNK_RESULTS)/$::env(TRUNK_OUTPUT).odb
write_sdc -no_timestamp $::env(TRUNK_RESULTS)/$::env(TRUNK_OUTPUT).sdc
