# Repair on the routed, closed top with the parasitics that its own extraction gives for every net.
# The closure rounds read their SDC before the SPEF, and their SPEF left 79 renamed nets without
# parasitics, so their repair saw neither the last setup path nor the slew misses of run top-route-9.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_START).odb $::env(REPAIR_START).sdc
set repair_dir $::env(REPAIR_RESULTS)
file mkdir $repair_dir
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# every driven net must have its parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated [get_full_name $net]
  }
}
utl::info FLW 960 "[llength $unannotated] driven nets without parasitics"
if {[llength $unannotated] > 0} {
  utl::error FLW 961 "the extraction misses [lrange $unannotated 0 9]"
}
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_TOP)/repair_clocks.tcl
report_port_clocks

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

# Reconnects go ahead of the incremental global route. New buffers follow its start, since it
# routes only the nets that the resizer makes afterwards: the delay buffers put in ahead of it left
# four nets open (run top-route-10).
retap_late_branches
rehang_far_registers
report_port_clocks

source $::env(FLOW_TOP)/route_layers.tcl
source $::env(FLOW_TOP)/route_retry.tcl
widen_route_layers
global_route -start_incremental
delay_early_port_registers
report_port_clocks

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose

# Sizing alone then mends what buffering left. On the extraction of this repair's first run it
# took u_bank4 lrd_valid into the link-read merge from -26.1 to +10.2 ps (run top-route-10).
repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose

# repair_design reads wire loads here (EST-0027) and misses the slew that the extraction gives,
# so a cell load over the limit gets a repeater halfway from its driver (net13791 ran 148 um from
# a BUFx16f with 565 ps at place7418/A in run top-route-10). Clock nets and the banks' pins are
# left out.
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set worst ""
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $worst_slew} {
      set worst $iterm
      set worst_slew [get_property $pin slew_max]
    }
  }
  if {$driver eq "" || $worst_slew <= 290.0 || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$worst getAvgXY] found load_x load_y
  set location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] \
    [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [get_pins [[$worst getInst] getName]/[[$worst getMTerm] getName]] -location $location \
    -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
  utl::info FLW 973 [format "%s: %.0f ps at %s, a repeater" [$net getName] $worst_slew [[$worst getInst] getName]]
  incr repeaters
}
utl::info FLW 974 "$repeaters repeaters on slow nets"
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]
repair_timing -hold -hold_margin 5 -verbose

# new nets have no parasitics of their own: estimate them from placement, then read the
# extraction again for the rest, and mend their slew
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_worst_slack -max
report_worst_slack -min
report_port_clocks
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
utl::info FLW 964 "$changed nets changed by the repair"

global_route -end_incremental -allow_congestion -congestion_iterations 5
narrow_route_layers

# A net that the closure's route left with a marker against a bank's obstruction gets M6 and M7
# guides over that bank 1.2 um wider than its M7 columns, and is routed again. Its guides stepped
# between M7 columns on M6 in gcells where the bank's M6 obstruction leaves only notches and
# slivers. With the wider guides the two nets of the three M6 markers over u_bank6 routed clean
# in a scratch run on the base route (run top-route-11).
set marked {}
set report [open $::env(REPORTS_DIR)/closure_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {srcs: (.*)} $line found sources]} {
    foreach {found bank} [regexp -all -inline {inst:(u_bank\d+)} $sources] {
      foreach {found name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set marked $name $bank
      }
    }
  }
}
close $report
set tech [ord::get_db_tech]
set widening [ord::microns_to_dbu 1.2]
dict for {name bank} $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::warn FLW 987 "marked net $name is gone"
    continue
  }
  set bank_box [[$block findInst $bank] getBBox]
  set columns {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M7" && [$box xMax] > [$bank_box xMin] && [$box xMin] < [$bank_box xMax]
        && [$box yMax] > [$bank_box yMin] && [$box yMin] < [$bank_box yMax]} {
      lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $columns] == 0} {
    utl::warn FLW 988 "$name has no M7 guide over $bank, its route is kept"
    continue
  }
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $columns {lindex $box 0}]] - $widening}]
  set y0 [tcl::mathfunc::min {*}[lmap box $columns {lindex $box 1}]]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $columns {lindex $box 2}]] + $widening}]
  set y1 [tcl::mathfunc::max {*}[lmap box $columns {lindex $box 3}]]
  foreach layer {M6 M7} {
    set routing_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $routing_layer $routing_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 989 "$name: M6 and M7 guides over $bank widened to [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]"
}
detailed_route_retrying -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::warn FLW 986 "[llength $open] nets without wires after routing: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $repair_dir/$::env(REPAIR_OUTPUT).odb
write_sdc -no_timestamp $repair_dir/$::env(REPAIR_OUTPUT).sdc
