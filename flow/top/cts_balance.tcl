set block [ord::get_db_block]

# Lockup latches into a lower bank take their clock from the upper bank's clock pin, ahead of that
# bank's own tree, so that they close before the upper chain's last flop changes.
foreach latch [$block getInsts] {
  if {![string match scan_lockup_lower_* [$latch getName]]} {
    continue
  }
  set net [[$latch findITerm D] getNet]
  set bank ""
  for {set depth 0} {$depth < 10 && $bank eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] eq "qdm_bank"} {
      set bank $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$bank eq ""} {
    utl::error FLW 942 "no bank drives [$latch getName]"
  }
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [[$bank findITerm clk] getNet]
}

# The banks' registers are balanced against the top's: each bank's clock pin gets delay buffers
# until the pin's arrival plus the insertion in the bank's view reaches the mean arrival of the
# top's own clk registers. The first buffer goes in even where none is needed for delay. Banks fed
# straight from a trunk net saw 220 ps of clock transition at the pin, which the views cannot
# carry, and flat timing then read setup 38 ps and hold 11 to 30 ps worse than the views did (run
# top-route-8).
proc view_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?cell_rise.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 943 "no $kind in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc top_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {INF -INF}} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

set insertion [view_insertion $::env(TOP_VIEWS)/qdm_bank_SS.lib]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [top_mean_arrival]
utl::info FLW 944 [format "top registers at %.0f ps on average, bank view insertion %.0f ps" $target $insertion]

foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set name [$bank getName]
  set pin [get_pins $name/clk]
  lassign [[$bank findITerm clk] getAvgXY] found x y
  set y [expr {[$bank getOrient] eq "MX" ? $y + 2000 : $y - 2000}]
  set added 0
  while {$added < 12} {
    set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
    if {$added > 0 && $arrival > $target - 15} {
      break
    }
    set net [[$bank findITerm clk] getNet]
    insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_$added \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [[$bank findITerm clk] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 945 [format "%s: %d delay buffers, registers at %.0f ps" $name $added $arrival]
}
