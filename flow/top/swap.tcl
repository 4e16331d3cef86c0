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

# Slew misses are mended by a repeater halfway from the driver to the worst load, as in the
# repair stage, but a bank's output pin may drive the net here. The extraction counts: a net of
# the base route that the later stages routed again may detour where the estimates saw none.
set ::slew_limit 290.0

proc load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

proc slow_nets {limit} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    dict lappend loads [$net getName] [list $pin $iterm $slew]
  }
  set slow {}
  dict for {name net_loads} $loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lappend slow [list $net $driver $net_loads]
  }
  return $slow
}

proc add_slew_repeaters {slow} {
  set changed {}
  foreach entry $slow {
    lassign $entry net driver loads
    set pins [lmap load $loads {lindex $load 0}]
    set slew [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
    set names [join [lmap pin $pins {get_full_name $pin}] " "]
    if {$driver eq ""} {
      utl::warn FLW 1037 [format "%s: %.0f ps at %s, driven by a port, left as it is" [$net getName] $slew $names]
      continue
    }

    # halfway from the driver to the middle of the slow loads
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [[lindex $load 1] getAvgXY] found x y
      incr load_x $x
      incr load_y $y
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] \
      [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
    set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name swap_slew_repeater -net_name swap_slew_net]
    set output [[sta::sta_to_db_inst $repeater] findITerm Y]
    utl::info FLW 1038 [format "%s: %.0f ps at %s, %s" [$net getName] $slew $names [get_full_name $repeater]]
    lappend changed [$net getName] [[$output getNet] getName]
  }
  return $changed
}

# Hold misses are mended the other way: the cell with the most delay on the worst hold path, the
# launching register among them, takes the next slower Vt (SLVT to LVT, LVT to RVT) with the same
# footprint, unless that takes setup below its floor. The trunk repeaters of run
# top-route-12 brought 34 east leaves 37 ps earlier at FF and left u_rsp_relay relay_data[7]
# into rsp_cell[7] at -13.2 ps; its setup slack is +935 ps.
proc data_inputs {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk ts_clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  return $inputs
}

# scope: all paths, paths between registers, or paths from the data inputs
proc worst_hold_path {scope} {
  switch $scope {
    registers {
      set paths [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -sort_by_slack -group_path_count 1]
    }
    inputs {
      set paths [find_timing_paths -path_delay min -from [data_inputs] -sort_by_slack -group_path_count 1]
    }
    default {
      set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
    }
  }
  return [lindex $paths 0]
}

proc worst_hold {scope} {
  if {$scope ne "all"} {
    return [get_property [worst_hold_path $scope] slack]
  }
  return [worst min]
}

proc mend_hold {setup_floor scope {hold_target 5.0}} {
  set kept {}
  set slowed 0
  while {[worst_hold $scope] < $hold_target && $slowed < 40} {
    set path [worst_hold_path $scope]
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
    if {[load_slew $best] > $::slew_limit} {
      replace_cell $best $master
      lappend kept $name
      utl::info FLW 1036 "$name keeps $master, $twin would slew its loads over $::slew_limit ps"
      continue
    }
    utl::info FLW 1011 [format "%s: %s to %s, worst hold %.1f ps" $name $master $twin [worst_hold $scope]]
    incr slowed
  }
  utl::info FLW 1012 "$slowed cells swapped to a slower Vt for hold"
}

set setup_floor [expr {min([worst max], $setup_target)}]
mend_hold $setup_floor all

# The flat check times the inputs from a bank register near the mean of every register, which
# comes 11.5 ps before the mean of the top's registers at FF, and read -11.2 ps of hold from
# enq_qid[47] into u_west where sign-off's port budget gave +0.3 ps (run relayout-19). Input
# paths are held to 15 ps here.
mend_hold $setup_floor inputs 15.0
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

# A port register more than 45 ps off the mean in either corner moves to the leaf net within
# 30 um that brings it nearest the mean, estimated from that leaf buffer's output and the
# register's own wire, if that is within 40 ps and its paths have the slack for the shift. u_reconciler cadj_delta[17]
# hung on clknet_leaf_171 at +60.2 ps (SS) and +65.1 ps (FF), with clkbuf_leaf_177 7 um away
# at -26.5 and -28.1 ps (run relayout-19). No higher tree net lies within reach of those leaves.
set ::register_retap_reach_um 30.0
set ::register_retap_target 40.0
set ::scan_hold_cell HB4xp67_ASAP7_75t_L
set ::scan_hold_step 30.0

# Worst slacks of a register: setup and hold into it, and from it. Hold into scan inputs is kept
# apart, since a delay cell at the next flop's SI mends it without touching a functional path.
proc register_slacks {clock_pin} {
  set cell [get_cells -of_objects $clock_pin]
  set setup_in 1e9
  set hold_in 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    foreach {kind name} {max setup_in min hold_in} {
      set slack [get_property $pin slack_$kind]
      if {$slack ne "" && $slack ne "INF" && $slack < [set $name]} {
        set $name $slack
      }
    }
  }
  set setup_out 1e9
  set path [lindex [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    set setup_out [get_property $path slack]
  }
  set hold_out 1e9
  set scan_holds {}
  foreach path [find_timing_paths -from $clock_pin -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[string match */SI [get_full_name $endpoint]]} {
      lappend scan_holds [list $endpoint [get_property $path slack]]
    } else {
      set hold_out [expr {min($hold_out, [get_property $path slack])}]
    }
  }
  return [list $setup_in $hold_in $setup_out $hold_out $scan_holds]
}

# delay cells ahead of a scan input, placed at its flop
proc delay_scan_input {pin cells} {
  global scan_hold_count
  if {![info exists scan_hold_count]} {
    set scan_hold_count 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  set nets [list [[$iterm getNet] getName]]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $cells} {incr step} {
    set name scan_hold_$scan_hold_count
    insert_buffer -buffer_cell $::scan_hold_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    lappend nets ${name}_net
    incr scan_hold_count
  }
  return $nets
}

# hold buffers in a row ahead of a data pin, nearest first, with their delays at SS and FF
proc hold_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[llength $chain] < 6} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![regexp {(^|/)hold\d+$} [$driver getName]] || [$net getITermCount] != 2} {
      break
    }
    set input [get_pins [$driver getName]/A]
    set output [get_pins [$driver getName]/Y]
    set slow [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                        [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set fast [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    lappend chain [list [$driver getName] $slow $fast]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# takes out the first count buffers of a data pin's hold chain
proc trim_hold_chain {pin count} {
  set iterm [sta::sta_to_db_pin $pin]
  set changed {}
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    set driver [tree_driver $net]
    set input [[$driver findITerm A] getNet]
    set buffer [$driver getName]
    disconnect_pin [$net getName] $pin
    delete_instance $buffer
    delete_net [$net getName]
    connect_pin [$input getName] $pin
    lappend changed [$input getName]
    utl::info FLW 1035 "[get_full_name $pin]: $buffer taken out"
  }
  return $changed
}

proc retap_late_registers {} {
  set block [ord::get_db_block]
  set means [mean_arrivals]
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
      set driver [tree_driver $net]
      if {$driver ne ""} {
        set output [get_pins [$driver getName]/Y]
        lappend leaves [list $net {*}[lrange [[$driver findITerm Y] getAvgXY] 1 2] [clock_offsets $output $means]]
      }
    }
  }
  set reach [ord::microns_to_dbu $::register_retap_reach_um]
  set changed {}
  set moved 0
  foreach pin [port_clock_pins] {
    set offsets [clock_offsets $pin $means]
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $::late_trigger} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [tree_driver $net]
    if {$driver eq ""} {
      continue
    }
    set wire [lmap offset $offsets own [clock_offsets [get_pins [$driver getName]/Y] $means] {expr {$offset - $own}}]
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y leaf_offsets
      if {$leaf_net eq $net || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
        continue
      }
      set estimate [lmap leaf_offset $leaf_offsets extra $wire {expr {$leaf_offset + $extra}}]
      set miss [tcl::mathfunc::max {*}[lmap value $estimate {expr {abs($value)}}]]
      if {$miss <= $::register_retap_target} {
        lappend candidates [list $miss $leaf_net $estimate]
      }
    }
    set name [get_full_name $pin]
    if {[llength $candidates] == 0} {
      utl::info FLW 1023 [format "%s at %+.1f and %+.1f ps keeps its leaf, none within reach comes within 40 ps" $name {*}$offsets]
      continue
    }

    # the nearest the mean whose shift the register's paths allow. An earlier clock may take hold
    # buffers out of the data pin's path, as far as 30 ps of hold stays at FF after the move.
    lassign [register_slacks $pin] setup_in hold_in setup_out hold_out scan_holds
    set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
    set chain {}
    set setup_other $setup_in
    if {$data ne ""} {
      set chain [hold_chain $data]
      set setup_data [get_property $data slack_max]
      set hold_data [get_property $data slack_min]
      set setup_other 1e9
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $input] ni [list [get_full_name $pin] [get_full_name $data]]} {
          set slack [get_property $input slack_max]
          if {$slack ne "" && $slack ne "INF"} {
            set setup_other [expr {min($setup_other, $slack)}]
          }
        }
      }
    }
    set best ""
    set trim 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate miss leaf_net estimate
      set shift_slow [expr {[lindex $estimate 0] - [lindex $offsets 0]}]
      set shift_fast [expr {[lindex $estimate 1] - [lindex $offsets 1]}]
      if {$shift_slow < 0} {
        set room [expr {min($setup_in + $shift_slow, $hold_out + $shift_fast)}]
      } else {
        set room [expr {min($setup_out - $shift_slow, $hold_in - $shift_fast)}]
      }
      if {$room >= 10.0} {
        set best $candidate
        break
      }
      if {$shift_slow >= 0 || $data eq ""} {
        continue
      }
      set gain 0.0
      set cost 0.0
      for {set count 1} {$count <= [llength $chain]} {incr count} {
        lassign [lindex $chain [expr {$count - 1}]] buffer slow fast
        set gain [expr {$gain + $slow}]
        set cost [expr {$cost + $fast}]
        set room [expr {min($setup_data + $gain, $setup_other) + $shift_slow}]
        if {$hold_data - $cost - $shift_fast >= 30.0 && min($room, $hold_out + $shift_fast) >= 10.0} {
          set best $candidate
          set trim $count
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::info FLW 1024 [format "%s keeps its leaf, no move within 40 ps leaves 10 ps of slack" $name]
      continue
    }
    if {$trim > 0} {
      lappend changed {*}[trim_hold_chain $data $trim]
    }
    lassign $best miss leaf_net estimate
    set shift_fast [expr {[lindex $estimate 1] - [lindex $offsets 1]}]
    if {$shift_fast > 0} {
      set scan_holds {}
    }
    disconnect_pin [$net getName] $pin
    connect_pin [$leaf_net getName] $pin
    utl::info FLW 1025 [format "%s moved from %s to %s, %+.1f and %+.1f ps estimated" $name [$net getName] \
      [$leaf_net getName] {*}$estimate]
    lappend changed [$net getName] [$leaf_net getName]
    incr moved
    foreach scan_hold $scan_holds {
      lassign $scan_hold scan_pin slack
      set cells [expr {int(ceil((10.0 - $slack - $shift_fast) / $::scan_hold_step))}]
      if {$cells > 0} {
        lappend changed {*}[delay_scan_input $scan_pin $cells]
        utl::info FLW 1027 [format "%s: %d delay cells for %.1f ps of hold before the move" [get_full_name $scan_pin] $cells $slack]
      }
    }
  }
  utl::info FLW 1026 "$moved port registers moved to another leaf"
  return $changed
}

# Port registers still more than 45 ps late in either corner take faster tree buffers. From the
# leaf up, each LVT buffer takes its SLVT twin, which has the same footprint and pins, until the
# register is within 25 ps of the mean. The walk stops at a buffer whose swap gains less than
# 1 ps (near the root every sink moves alike) or leaves a port register below it more than 45 ps
# early. A Vt step gains about a third as much at FF as at SS.
proc speed_late_branches {} {
  set block [ord::get_db_block]
  set below [ports_below]
  set swapped 0
  set means [mean_arrivals]
  foreach pin [port_clock_pins] {
    if {[latest_offset $pin $means] <= $::late_trigger} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    for {set depth 0} {$depth < 24 && [latest_offset $pin $means] > $::late_target} {incr depth} {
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
      set before [latest_offset $pin $means]
      replace_cell [get_cells $name] $twin
      set means [mean_arrivals]
      set earliest 0.0
      if {[dict exists $below $name]} {
        set earliest [tcl::mathfunc::min {*}[lmap other [dict get $below $name] {earliest_offset $other $means}]]
      }
      if {$earliest < -$::late_trigger || [latest_offset $pin $means] > $before - 1.0} {
        replace_cell [get_cells $name] $master
        set means [mean_arrivals]
        break
      }
      utl::info FLW 1017 [format "%s: %s to %s, %s at %+.1f ps" $name $master $twin [get_full_name $pin] \
        [latest_offset $pin $means]]
      incr swapped
    }
  }
  utl::info FLW 1018 "$swapped tree buffers swapped to SLVT for late port registers"
}

# Input paths still under 15 ps of hold after the Vt steps get a buffer at their register's data
# pin, where its setup has 50 ps to spare. Paths that a bank launches are held to 20 ps and take a
# delay cell. The bank's fast view gives its clock-to-output without the bank's own 5% early
# derate, about 12 ps at FF, and flat timing read -5.2 ps from u_bank2 ready into u_west
# bank_ready_relay[2] where the flow read +6.9 ps (run relayout-20).
proc pad_holds {starts kind target cell} {
  # path ends go stale with the next timing query, so their names are read first
  set ends {}
  foreach path [find_timing_paths -path_delay min -from $starts -sort_by_slack -group_path_count 100 \
      -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set short {}
  foreach end $ends {
    lassign $end name slack
    if {$slack < $target && ![string match u_bank* $name] && [get_pins -quiet $name] ne ""
        && [get_property [get_pins $name] slack_max] >= 50.0} {
      lappend short $end
    }
  }

  set changed {}
  set padded 0
  foreach end $short {
    lassign $end name slack
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lappend changed [[$iterm getNet] getName]
    lassign [[$iterm getInst] getLocation] x y
    set buffer ${kind}_hold_$padded
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend changed ${buffer}_net
    utl::info FLW 1028 [format "%s: %s for %.1f ps of hold" $name $buffer $slack]
    incr padded
  }
  utl::info FLW 1029 "$padded $kind paths padded for hold"
  return $changed
}

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# nets of the moved instances, and the wires of every net to route again
proc moved_nets {places} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name place} [instance_places $block] {
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

proc unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The rehung clock nets move the arrivals of every register on them. In run top-route-14 the
# flow read 5.2 ps of hold slack before the move, and sign-off then read 0.2 ps at FF on
# u_link_return lrsp_valid[13] SI. Hold is mended again on an extraction of the new routing,
# between registers only: the flow's port delays are not sign-off's port budgets, and on that
# run the flow read -0.8 ps from enq_qid[26] where sign-off read +20.4 ps.
# The extraction runs in a session of its own on a copy of this database, because
# extract_parasitics rewrites the wires of the database it reads. Written after an extraction
# in this session, the database lost an M2 shape from its GDS, and the ECO revision's detailed
# route on it reported 510,656 violations at a third of its first pass (run top-route-15).
proc route_and_mend {routed} {
  global setup_target
  narrow_route_layers
  detailed_route_retrying -output_drc $::env(REPORTS_DIR)/swap_route_drc.rpt -verbose 1
  utl::info FLW 1016 "[detailed_route_num_drvs] routing violations after the detailed route"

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
  mend_hold [expr {min([worst max], $setup_target)}] registers
  mend_hold [expr {min([worst max], $setup_target)}] inputs 15.0
  report_worst_slack -max
  report_worst_slack -min
}

remove_fillers
source $::env(FLOW_TOP)/route_layers.tcl
source $::env(FLOW_TOP)/route_retry.tcl
widen_route_layers
global_route -start_incremental
set rehung [rehang_tree_registers]

# late port registers, far registers, shared rails and slow nets of the trunk's extraction
set places [instance_places $block]
lappend rehung {*}[retap_late_registers]
lappend rehung {*}[pad_holds [data_inputs] input 15.0 BUFx2_ASAP7_75t_L]
lappend rehung {*}[pad_holds [get_pins u_bank*/clk] bank 20.0 $::scan_hold_cell]
speed_late_branches
report_port_clocks
lappend rehung {*}[buffer_far_registers]
spread_tree_buffers
lappend rehung {*}[add_slew_repeaters [slow_nets $::slew_limit]]
detailed_placement
lappend rehung {*}[moved_nets $places]
set rehung [lsort -unique $rehung]
utl::info FLW 999 "[llength $rehung] nets routed again"
unroute $rehung
global_route -end_incremental -allow_congestion -congestion_iterations 5
if {[llength $rehung] > 0} {
  route_and_mend $::env(SWAP_OUTPUT)_routed
}

# Hold misses into scan inputs that the Vt steps leave take delay cells at the flop's SI, which
# touch no functional path. A port register moved to another leaf loses the reconvergence credit
# that it shared with the registers of its old branch, which the move's estimate does not see:
# in run entries-23 u_link_return lrsp_valid[27] moved to a leaf 21.8 ps earlier at FF, and its
# hop into u_reconciler seen_head[2] SI lost 39.0 ps of that credit: +47.7 ps of hold on the
# trunk's extraction, -3.1 ps on this stage's with the launching flop already at RVT. A cell is
# added only where the SI's setup slack keeps 150 ps a cell. Misses are those under the 5 ps that
# the Vt steps aim at, and the cells bring them to 10 ps.
set ::scan_hold_trigger 5.0
set ::scan_hold_target 10.0
proc scan_hold_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -to [all_registers -data_pins] -sort_by_slack \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max $::scan_hold_trigger] {
    set endpoint [get_property $path endpoint]
    if {[string match */SI [get_full_name $endpoint]]} {
      lappend misses [list $endpoint [get_property $path slack]]
    }
  }
  return $misses
}

proc pad_scan_holds {misses} {
  set changed {}
  foreach miss $misses {
    lassign $miss pin slack
    set cells [expr {int(ceil(($::scan_hold_target - $slack) / $::scan_hold_step))}]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup < 150.0 * $cells} {
      utl::warn FLW 1041 [format "%s: %.1f ps of hold kept, setup slack %.1f ps is short of %d delay cells" \
        [get_full_name $pin] $slack $setup $cells]
      continue
    }
    lappend changed {*}[delay_scan_input $pin $cells]
    utl::info FLW 1042 [format "%s: %d delay cells for %.1f ps of hold" [get_full_name $pin] $cells $slack]
  }
  return $changed
}

# Slew misses of this stage's own route, or of its Vt steps, take repeaters, and scan inputs short
# of hold delay cells, then a second route. The sign-off limit is the kit's 320 ps.
for {set pass 2} {$pass <= 3} {incr pass} {
  set slow [slow_nets $::slew_limit]
  utl::info FLW 1039 "[llength $slow] nets with a load over $::slew_limit ps on this stage's extraction"
  set scan_holds [scan_hold_misses]
  utl::info FLW 1043 "[llength $scan_holds] scan inputs under $::scan_hold_trigger ps of hold on this stage's extraction"
  if {[llength $slow] == 0 && [llength $scan_holds] == 0} {
    break
  }
  widen_route_layers
  global_route -start_incremental
  set places [instance_places $block]
  set rehung [add_slew_repeaters $slow]
  lappend rehung {*}[pad_scan_holds $scan_holds]
  detailed_placement
  lappend rehung {*}[moved_nets $places]
  set rehung [lsort -unique $rehung]
  utl::info FLW 999 "[llength $rehung] nets routed again"
  unroute $rehung
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  route_and_mend $::env(SWAP_OUTPUT)_routed$pass
}
set slow [slow_nets 320.0]
if {[llength $slow] > 0} {
  utl::warn FLW 1040 "[llength $slow] nets with a load over the sign-off slew limit: [lmap entry [lrange $slow 0 9] {[lindex $entry 0] getName}]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).odb
write_sdc -no_timestamp $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).sdc
