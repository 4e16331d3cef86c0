# The trunk repeaters are trimmed by Vt first (see below). Last setup misses on the routed top are
# then mended by Vt alone: an LVT cell on the worst path takes
# its SLVT twin, which has the same footprint and pins, so no wire changes. Run top-route-11 missed
# by 1.7 ps on u_bank4 lrd_valid into u_lrd_merge relay_data[87], through six LVT cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWAP_START).odb $::env(SWAP_START).sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Trim of the trunk repeaters on this extraction (trunk.tcl): each repeater and the tree buffer
# before it take RVT, LVT or SLVT, which share footprint and pins, whichever of the nine pairs
# brings the delay from the tree buffer's input to the mean of the leaf outputs nearest to the
# delay before the repeater, judged by the larger miss of SS and FF. A Vt step moves the FF delay
# by a third of the SS one, so the leaves stay early at FF (run top-route-13).
set ::trunk_targets {}
source $::env(SWAP_TARGETS)

proc leaf_delays {repeater driver} {
  set delays {}
  foreach kind {max min} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $repeater/Y]]] {
      if {[get_property $pin direction] eq "input"} {
        set output [get_pins [get_full_name [get_cells -of_objects $pin]]/Y]
        set sum [expr {$sum + [get_property $output arrival_${kind}_rise]}]
        incr count
      }
    }
    lappend delays [expr {$sum / $count - [get_property [get_pins $driver/A] arrival_${kind}_rise]}]
  }
  return $delays
}

proc vt_cell {inst vt} {
  set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
  regsub {_(R|L|SL)$} $master "_$vt" cell
  return $cell
}

dict for {repeater target} $::trunk_targets {
  set driver [dict get $target driver]
  set goal_slow [dict get $target slow]
  set goal_fast [dict get $target fast]
  set best ""
  foreach repeater_vt {R L SL} {
    foreach driver_vt {R L SL} {
      replace_cell $repeater [vt_cell $repeater $repeater_vt]
      replace_cell $driver [vt_cell $driver $driver_vt]
      lassign [leaf_delays $repeater $driver] slow fast
      set miss [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
      utl::info FLW 1007 [format "%s %s, %s %s: leaf outputs %.1f ps at SS and %.1f ps at FF against %.1f and %.1f ps" \
        $repeater $repeater_vt $driver $driver_vt $slow $fast $goal_slow $goal_fast]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $repeater_vt $driver_vt $slow $fast]
      }
    }
  }
  lassign $best miss repeater_vt driver_vt slow fast
  replace_cell $repeater [vt_cell $repeater $repeater_vt]
  replace_cell $driver [vt_cell $driver $driver_vt]
  utl::info FLW 1008 [format "%s takes %s and %s takes %s, %+.1f ps at SS and %+.1f ps at FF from the leaf outputs before its repeater" \
    $repeater [vt_cell $repeater $repeater_vt] $driver [vt_cell $driver $driver_vt] [expr {$slow - $goal_slow}] [expr {$fast - $goal_fast}]]
}
source $::env(FLOW_TOP)/repair_clocks.tcl
report_port_clocks
report_worst_slack -max
report_worst_slack -min

proc mend_setup {target hold_floor} {
  set swapped 0
  while {[worst max] < $target && $swapped < 20} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set best ""
    set best_delay 0.0
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous_arrival}]
      set previous_arrival $arrival
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![string match *_ASAP7_75t_L $master] || [string match DFF* $master] || [string match SDF* $master]} {
        continue
      }
      set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
      if {$twin ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      utl::warn FLW 990 "no LVT cell left on the worst path"
      break
    }
    set name [get_full_name $best]
    set master [get_property [get_lib_cells -of_objects $best] name]
    set twin [string range $master 0 end-1]SL
    replace_cell $best $twin
    if {[worst min] < $hold_floor} {
      replace_cell $best $master
      utl::warn FLW 991 "$name keeps $master, $twin would break hold"
      break
    }
    utl::info FLW 992 [format "%s: %s to %s, worst setup %.1f ps" $name $master $twin [worst max]]
    incr swapped
  }
  utl::info FLW 993 "$swapped cells swapped to SLVT"
}

set setup_target 5.0
mend_setup $setup_target [expr {min([worst min], 5.0)}]
report_worst_slack -max
report_worst_slack -min

# Hold misses are mended the other way: the cell with the most delay on the worst hold path, the
# launching register among them, takes the next slower Vt (SLVT to LVT, LVT to RVT) with the same
# footprint, unless that takes setup below its floor. The trunk repeaters of run
# top-route-12 brought 34 east leaves 37 ps earlier at FF and left u_rsp_relay relay_data[7]
# into rsp_cell[7] at -13.2 ps; its setup slack is +935 ps.
proc worst_hold_path {registers} {
  if {$registers} {
    set paths [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -sort_by_slack -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
  }
  return [lindex $paths 0]
}

proc worst_hold {registers} {
  if {$registers} {
    return [get_property [worst_hold_path 1] slack]
  }
  return [worst min]
}

proc mend_hold {setup_floor registers} {
  set hold_target 5.0
  set kept {}
  set slowed 0
  while {[worst_hold $registers] < $hold_target && $slowed < 40} {
    set path [worst_hold_path $registers]
    set best ""
    set best_delay 0.0
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous_arrival}]
      set previous_arrival $arrival
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master found stem vt] || [get_full_name $inst] in $kept} {
        continue
      }
      set twin [get_lib_cells -quiet */$stem[dict get {SL L L R} $vt]]
      if {$twin ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      utl::warn FLW 1009 "no cell left to slow on the worst hold path"
      break
    }
    set name [get_full_name $best]
    set master [get_property [get_lib_cells -of_objects $best] name]
    regexp {^(.*_ASAP7_75t_)(SL|L)$} $master found stem vt
    set twin $stem[dict get {SL L L R} $vt]
    replace_cell $best $twin
    if {[worst max] < $setup_floor} {
      replace_cell $best $master
      lappend kept $name
      utl::info FLW 1010 "$name keeps $master, $twin would break setup"
      continue
    }
    utl::info FLW 1011 [format "%s: %s to %s, worst hold %.1f ps" $name $master $twin [worst_hold $registers]]
    incr slowed
  }
  utl::info FLW 1012 "$slowed cells swapped to a slower Vt for hold"
}

set setup_floor [expr {min([worst max], $setup_target)}]
mend_hold $setup_floor 0
report_worst_slack -max
report_worst_slack -min

# A register that hangs on a tree net above the leaf level moves to the nearest leaf buffer, and
# the nets it leaves and joins are routed again. The tree stage of run top-route-14 left
# u_steer slot_req_relay[3] on clknet_4_8_0_clk_regs, 73 um from that net's buffer and 14 um from
# clkbuf_leaf_72_clk_regs, with 60.4 ps of clock slew at TT against sign-off's 60. Only the
# clk tree's own nets count: port delay buffers and the ts_clk tree keep their registers.
proc rehang_tree_registers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 1013 "no leaf net of the clk tree"
  }
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_*_clk_regs $name] || [string match clknet_leaf_* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found register_x register_y
      set best ""
      set best_distance ""
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($register_x - $leaf_x) + abs($register_y - $leaf_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      disconnect_pin $name $pin
      connect_pin [$best getName] $pin
      utl::info FLW 1014 "[[$iterm getInst] getName] moved from $name to [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its buffer"
      lappend changed $name [$best getName]
    }
  }
  utl::info FLW 1015 "[expr {[llength $changed] / 2}] registers moved from tree nets above the leaves"
  return [lsort -unique $changed]
}

# A register whose clock pin slews over 50 ps at SS gets a tree buffer halfway from its leaf
# buffer. u_west answer_seen[0] lay 107 um from clkbuf_leaf_80_clk_regs, no other leaf nearer,
# with 75.8 ps here and 70.8 ps at TT in sign-off against its 60 (run relayout-19). No other
# register's clock pin passed 40 ps.
set ::far_slew_limit 50.0

proc buffer_far_registers {} {
  set block [ord::get_db_block]
  set far {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $::far_slew_limit} {
        lassign [$iterm getAvgXY] found x y
        lappend far [list $net $pin $slew [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
      }
    }
  }
  set changed {}
  set count 0
  foreach register $far {
    lassign $register net pin slew x y
    set buffer clkbuf_far_$count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name clknet_far_$count
    utl::info FLW 995 [format "%s: %.1f ps at SS, %s from %s" [get_full_name $pin] $slew $buffer [$net getName]]
    lappend changed [$net getName] clknet_far_$count
    incr count
  }
  utl::info FLW 996 "$count registers far from their leaf buffers buffered"
  return $changed
}

# Two tree buffers in one row a few microns apart draw their current from the same stretch of
# its rails. clkbuf_5_8_0_clk_regs and clkbuf_5_9_0_clk_regs, 5.4 um apart in a channel row,
# gave the worst static drop, 1.54% on VSS against 1.5% (run relayout-19). The second of each
# such pair moves two rows up, onto rails of its own, and placement legalises it.
set ::buffer_spacing_um 8.0

proc spread_tree_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_clk_regs [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
  set rise [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set reach [ord::microns_to_dbu $::buffer_spacing_um]
  set moved {}
  foreach first $buffers {
    if {[dict exists $moved [$first getName]]} {
      continue
    }
    lassign [$first getLocation] first_x first_y
    foreach second $buffers {
      if {$second eq $first || [dict exists $moved [$second getName]]} {
        continue
      }
      lassign [$second getLocation] second_x second_y
      if {$second_y != $first_y || abs($second_x - $first_x) >= $reach} {
        continue
      }
      $second setPlacementStatus PLACED
      $second setLocation $second_x [expr {$second_y + $rise}]
      dict set moved [$second getName] 1
      utl::info FLW 997 [format "%s moved two rows up, %.1f um from %s" [$second getName] \
        [ord::dbu_to_microns [expr {abs($second_x - $first_x)}]] [$first getName]]
    }
  }
  utl::info FLW 998 "[dict size $moved] tree buffers moved off a shared rail"
}

# Port registers still more than 45 ps late on the extraction take faster tree buffers. From the
# leaf up, each LVT buffer takes its SLVT twin, which has the same footprint and pins, until the
# register is within 25 ps of the mean. The walk stops at a buffer whose swap gains less than
# 1 ps against the mean (near the root every sink moves alike) or leaves a port register below it
# more than 45 ps early. The reconciler's leaves, which no higher net lies within reach of, read
# +66.1 ps here and +69.8 ps in sign-off against its 58.8 (u_reconciler cadj_delta[17], run
# relayout-19), after the repair stage had estimated +48.4 ps before routing.
proc speed_late_branches {} {
  set block [ord::get_db_block]
  set below [ports_below]
  set swapped 0
  foreach pin [port_clock_pins] {
    set mean [mean_arrival [clock_sinks]]
    if {[clk_arrival $pin] - $mean <= $::late_trigger} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    for {set depth 0} {$depth < 24 && [clk_arrival $pin] - $mean > $::late_target} {incr depth} {
      set inst [tree_driver $net]
      if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} {
        continue
      }
      set name [$inst getName]
      set twin [string range $master 0 end-1]SL
      set before [expr {[clk_arrival $pin] - $mean}]
      replace_cell [get_cells $name] $twin
      set mean [mean_arrival [clock_sinks]]
      set earliest 0.0
      if {[dict exists $below $name]} {
        set earliest [tcl::mathfunc::min {*}[lmap other [dict get $below $name] {expr {[clk_arrival $other] - $mean}}]]
      }
      if {$earliest < -$::late_trigger || [clk_arrival $pin] - $mean > $before - 1.0} {
        replace_cell [get_cells $name] $master
        set mean [mean_arrival [clock_sinks]]
        break
      }
      utl::info FLW 1017 [format "%s: %s to %s, %s at %+.1f ps" $name $master $twin [get_full_name $pin] \
        [expr {[clk_arrival $pin] - $mean}]]
      incr swapped
    }
  }
  utl::info FLW 1018 "$swapped tree buffers swapped to SLVT for late port registers"
}

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
source $::env(FLOW_TOP)/route_layers.tcl
widen_route_layers
global_route -start_incremental
set rehung [rehang_tree_registers]

# late port registers, far registers and shared rails
set places [instance_places $block]
speed_late_branches
report_port_clocks
lappend rehung {*}[buffer_far_registers]
spread_tree_buffers
detailed_placement
dict for {name place} [instance_places $block] {
  if {[dict exists $places $name] && [dict get $places $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend rehung [[$iterm getNet] getName]
    }
  }
}
set rehung [lsort -unique $rehung]
utl::info FLW 999 "[llength $rehung] nets routed again"
foreach name $rehung {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 5
if {[llength $rehung] > 0} {
  narrow_route_layers
  detailed_route -output_drc $::env(REPORTS_DIR)/swap_route_drc.rpt -verbose 1
  utl::info FLW 1016 "[detailed_route_num_drvs] routing violations after the detailed route"

  # The rehung clock nets move the arrivals of every register on them. In run top-route-14 the
  # flow read 5.2 ps of hold slack before the move, and sign-off then read 0.2 ps at FF on
  # u_link_return lrsp_valid[13] SI. Hold is mended again on an extraction of the new routing,
  # between registers only: the flow's port delays are not sign-off's port budgets, and on that
  # run the flow read -0.8 ps from enq_qid[26] where sign-off read +20.4 ps.
  # The extraction runs in a session of its own on a copy of this database, because
  # extract_parasitics rewrites the wires of the database it reads. Written after an extraction
  # in this session, the database lost an M2 shape from its GDS, and the ECO revision's detailed
  # route on it reported 510,656 violations at a third of its first pass (run top-route-15).
  set routed $::env(SWAP_OUTPUT)_routed
  write_db $::env(SWAP_RESULTS)/$routed.odb
  write_sdc -no_timestamp $::env(SWAP_RESULTS)/$routed.sdc
  exec env CLOSURE_START=../[file tail $::env(SWAP_RESULTS)]/$routed CLOSURE_RESULTS=$::env(SWAP_RESULTS) \
    CLOSURE_OUTPUT=$routed openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_TOP)/closure_extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SWAP_RESULTS)/$routed.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_port_clocks
  mend_setup $setup_target [expr {min([worst min], 5.0)}]
  mend_hold [expr {min([worst max], $setup_target)}] 1
  report_worst_slack -max
  report_worst_slack -min
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).odb
write_sdc -no_timestamp $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).sdc
