# Last repair on the first repair's own extraction. The incremental global route gives guides
# only to the nets that change after it starts: the first repair made its clock edits ahead of
# it, and four of their nets were left open (run top-route-10). Here every edit follows its start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_START).odb $::env(REPAIR_START).sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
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

# The first repair's delay buffers come out again, ahead of the global route, which would stop
# on their open nets, and the edits below put in what the new timing needs.
set delays {}
foreach inst [$block getInsts] {
  if {[string match *port_delay_* [$inst getName]]} {
    lappend delays [$inst getName]
  }
}
if {[llength $delays] > 0} {
  remove_buffers {*}$delays
}
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 983 "[llength $delays] delay buffers of the first repair removed"

source $::env(FLOW_TOP)/route_layers.tcl
widen_route_layers
global_route -start_incremental

# setup by sizing alone, which keeps every net and so its extracted wire
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose

# A net whose loads see more slew than sizing can mend gets a repeater: beside its loads when they
# lie together, else halfway to the worst load. The banks' input pins count
# too, although their views carry no transition limit: nets into them reached up to 1.26 ns at
# SS, where the bank was closed with 25 ps at its inputs. The clock trunk net
# clknet_4_13_0_clk_regs ran 85 um from its buffer to 16 leaf buffers with 326 ps at their inputs,
# and net13791 148 um to one load with 565 ps (run top-route-10).
set slow_limit 300.0
set cluster_um 60.0
set repeater BUFx12f_ASAP7_75t_L
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set worst ""
  set worst_slew 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst $iterm
      set worst_slew $slew
    }
  }
  if {$worst_slew <= $slow_limit} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] > 1 && $spread < [ord::microns_to_dbu $cluster_um]} {
    set chosen $loads
    set x [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
  } else {
    set chosen [list $worst]
    lassign [$worst getAvgXY] found worst_x worst_y
    set x [expr {($driver_x + $worst_x) / 2}]
    set y [expr {($driver_y + $worst_y) / 2}]
  }
  set names [lmap iterm $chosen {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $repeater -load_pins [get_pins $names] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
  utl::info FLW 973 [format "%s: %.0f ps at %s, a repeater for %d loads" [$net getName] $worst_slew \
    [[$worst getInst] getName] [llength $chosen]]
  incr repeaters
}
utl::info FLW 974 "$repeaters repeaters on slow nets"
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose
report_worst_slack -max
report_worst_slack -min

# Clock nets get no repeater. One on each of the trunk nets clknet_4_12_0 and clknet_4_13_0
# mended the slew at their 34 leaf buffers, but made those leaves faster, the mean of the clock
# sinks fell from 545 to 527 ps at SS, and 79 west port registers then sat up to 63.4 ps after it
# (run top-route-10). The delay buffers at the early port registers are put in again on the
# extraction.
delay_early_port_registers
report_port_clocks
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]
repair_timing -hold -hold_margin 5 -verbose
report_worst_slack -max
report_worst_slack -min

# The detailed router left three markers against u_bank6's M6 obstruction in every pass, where
# the bank's abstract is jagged, with notches and slivers of 0.05 to 1.6 um. Obstructions of
# 0.3 um about the markers only moved them by 0.75 um along the same edge (run top-route-10), so
# the top obstructs the whole box of the bank's shapes on that layer within 1 um of each marker,
# which fills the notches, and the marked nets are routed again.
proc bank_shapes_near {inst layer box reach} {
  set placed [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 980 "[$inst getName] stands in orientation $orient"
  }
  lassign $box x0 y0 x1 y1
  set near {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer} {
      continue
    }
    set xs [list [$obstruction xMin] [$obstruction xMax]]
    set ys [list [$obstruction yMin] [$obstruction yMax]]
    if {$orient in {MY R180}} {
      set xs [lmap x $xs {expr {$width - $x}}]
    }
    if {$orient in {MX R180}} {
      set ys [lmap y $ys {expr {$height - $y}}]
    }
    set shape [list [expr {[$placed xMin] + [tcl::mathfunc::min {*}$xs]}] \
      [expr {[$placed yMin] + [tcl::mathfunc::min {*}$ys]}] \
      [expr {[$placed xMin] + [tcl::mathfunc::max {*}$xs]}] \
      [expr {[$placed yMin] + [tcl::mathfunc::max {*}$ys]}]]
    lassign $shape shape_x0 shape_y0 shape_x1 shape_y1
    if {$shape_x1 >= $x0 - $reach && $shape_x0 <= $x1 + $reach
        && $shape_y1 >= $y0 - $reach && $shape_y0 <= $y1 + $reach} {
      lappend near $shape
    }
  }
  return $near
}

set marked {}
set report [open $::env(REPAIR_DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {srcs: (.*)} $line found sources]} {
    set bank_names [regexp -all -inline {inst:(u_bank\d+)} $sources]
    set net_names [regexp -all -inline {net:(\S+)} $sources]
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      found x0 y0 x1 y1 layer_name] || [llength $bank_names] == 0} {
    continue
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set shapes [bank_shapes_near [$block findInst [lindex $bank_names 1]] $layer_name $box [ord::microns_to_dbu 1.0]]
  if {[llength $shapes] == 0} {
    utl::error FLW 978 "no $layer_name obstruction of [lindex $bank_names 1] near the marker at $x0 $y0"
  }
  set fill [list [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]] \
    [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]] \
    [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]] \
    [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] {*}$fill
  utl::info FLW 979 "$layer_name obstructed over [lmap value $fill {ord::dbu_to_microns $value}] at the marker at $x0 $y0"
  foreach {match name} $net_names {
    lappend marked $name
  }
}
close $report
set marked [lsort -unique $marked]
utl::info FLW 975 "obstructions at the bank markers of [llength $marked] nets: $marked"

# The incremental route takes only the nets that the resizer changed. The marked nets keep their
# pins, so each gets a buffer that is taken out again at once, which leaves it as it was but
# known to the route.
set touched 0
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name touch${touched}x -net_name touch${touched}x_net
  set buffers [lmap inst [$block getInsts] {
    expr {[string match *touch${touched}x* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  if {[llength $buffers] != 1} {
    utl::error FLW 985 "no single buffer to take out again on $name: $buffers"
  }
  remove_buffers {*}$buffers
  foreach survivor [$block getNets] {
    if {[string match *touch${touched}x_net* [$survivor getName]] && [$block findNet $name] eq "NULL"} {
      $survivor rename $name
    }
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 986 "$name is gone after its buffer was taken out again"
  }
  incr touched
}
utl::info FLW 984 "$touched nets made known to the incremental route"

detailed_placement
check_placement -verbose

set rerouted {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend rerouted $name
  }
}
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 976 "marked net $name is missing"
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]

set rerouted [lmap name $rerouted {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 977 "[llength $rerouted] nets routed again"

global_route -end_incremental -allow_congestion -congestion_iterations 5
narrow_route_layers
detailed_route -output_drc $::env(REPORTS_DIR)/repair_final_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(REPAIR_RESULTS)/$::env(REPAIR_OUTPUT).odb
write_sdc -no_timestamp $::env(REPAIR_RESULTS)/$::env(REPAIR_OUTPUT).sdc
