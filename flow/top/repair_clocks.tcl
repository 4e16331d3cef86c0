# Port registers more than 45 ps before the mean of the top's registers get delay buffers, which
# leaves 14 ps of the 58.8 ps limit for routing.
set ::port_skew_limit 45.0
set ::port_delay_cell BUFx2_ASAP7_75t_L
set ::port_delay_step 22.0

proc is_register_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}

# Clock arrivals as sign-off reads them: in each corner on its own, the middle of the early and
# the late arrival, about the mean over the top's own clk registers and latches. The latest
# arrival over both corners, about a mean with the banks' clock pins, read +48.4 ps for
# u_reconciler cadj_delta[17] where sign-off read +60.0 ps at SS and +65.0 ps at FF (run
# relayout-19).
set ::clock_scenes {slow fast}

proc clk_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival $pin -scene $scene
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text found early late]} {
    utl::error FLW 1032 "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match u_bank* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrivals {} {
  set sinks [clock_sinks]
  set means {}
  foreach scene $::clock_scenes {
    set sum 0.0
    foreach pin $sinks {
      set sum [expr {$sum + [clk_arrival $pin $scene]}]
    }
    dict set means $scene [expr {$sum / [llength $sinks]}]
  }
  return $means
}

# offsets from the mean, one for each corner
proc clock_offsets {pin means} {
  return [lmap scene $::clock_scenes {expr {[clk_arrival $pin $scene] - [dict get $means $scene]}}]
}

proc latest_offset {pin means} {
  return [tcl::mathfunc::max {*}[clock_offsets $pin $means]]
}

proc earliest_offset {pin means} {
  return [tcl::mathfunc::min {*}[clock_offsets $pin $means]]
}

# Clock pins of every register that a port reaches or that reaches a port. Paths to the outputs
# counted only the worst start of each port and missed 359 of sign-off's 917 registers,
# u_reconciler cadj_delta[17] among them (run relayout-19).
proc port_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk ts_clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock ne "" && [is_register_pin $clock]} {
      dict set found [get_full_name $clock] $clock
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock ne "" && [is_register_pin $clock]} {
      dict set found [get_full_name $clock] $clock
    }
  }
  set pins {}
  dict for {name pin} $found {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_port_clocks {} {
  set means [mean_arrivals]
  set pins [port_clock_pins]
  foreach scene $::clock_scenes {
    set mean [dict get $means $scene]
    set early 0
    set late 0
    set over 0
    foreach pin $pins {
      set offset [expr {[clk_arrival $pin $scene] - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > 58.8} {
        incr over
      }
    }
    utl::info FLW 965 [format "%s: %d port registers from %+.1f to %+.1f ps about the mean of %.1f ps, %d over 58.8 ps" \
      $scene [llength $pins] $early $late $mean $over]
  }
}

# A register far from its leaf buffer moves to the nearest leaf: the tree stage lifted
# u_steer slot_req_relay[3] off a trunk net onto a leaf whose other sinks lie 115 um away, with
# 65 ps of clock slew at TT (run top-route-9).
set ::leaf_reach_um 50.0

proc rehang_far_registers {} {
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
  set reach [ord::microns_to_dbu $::leaf_reach_um]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
        continue
      }
      set best ""
      set best_distance ""
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($register_x - $other_x) + abs($register_y - $other_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      disconnect_pin [$net getName] $pin
      connect_pin [$best getName] $pin
      utl::info FLW 968 "[[$iterm getInst] getName] moved from [$net getName] to [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its buffer"
      incr moved
    }
  }
  utl::info FLW 969 "$moved registers moved to a nearer leaf"
}

# early port registers of one leaf net share a chain of delay buffers
proc delay_early_port_registers {} {
  set means [mean_arrivals]
  set groups {}
  foreach pin [port_clock_pins] {
    set offset [earliest_offset $pin $means]
    if {$offset >= -$::port_skew_limit} {
      continue
    }
    set steps [expr {int(ceil((-$::port_skew_limit - $offset) / $::port_delay_step))}]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $net $steps] [get_full_name $pin]
  }
  set added 0
  dict for {key names} $groups {
    lassign $key net steps
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $::port_delay_cell -load_pins [get_pins $names] \
        -buffer_name port_delay_$added -net_name port_delay_net_$added
      incr added
    }
    utl::info FLW 966 "[llength $names] port registers on $net behind $steps delay buffers"
  }
  utl::info FLW 967 "$added delay buffers at early port registers"
}

# A tree buffer whose port registers all come late is fed from a net higher in the tree, one or
# two levels up, whichever brings its latest port register nearest the mean plus 25 ps. The
# choice is made once, on the extraction, because the placement estimates of the clock nets
# are far from their routes. The
# register tree reached the west port registers through two repeaters more than the rest, and
# that branch's 141 port registers sat 54 to 72 ps after the mean at SS (run top-route-9).
set ::late_target 25.0
set ::late_trigger 45.0
set ::retap_reach_um 80.0

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A tree buffer whose only load moved away is removed, and so is each buffer above it that is
# left without a load. Its net would keep a driver alone, which the detailed router stops on
# (DRT-0222, clkbuf_3_3_0_clk_regs and clkbuf_5_17_0_clk_regs in run relayout-19).
proc drop_idle_buffers {net} {
  while {[llength [$net getBTerms]] == 0 && [$net getITermCount] == 1} {
    set inst [tree_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    set name [$inst getName]
    set net_name [$net getName]
    delete_instance $name
    delete_net $net_name
    utl::info FLW 994 "$name removed, its only load moved"
    set net $above
  }
}

# port clock pins below each tree buffer, keyed by the buffer's name
proc ports_below {} {
  set below {}
  foreach pin [port_clock_pins] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
      set inst [tree_driver $net]
      if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      dict lappend below [$inst getName] $pin
      set net [[$inst findITerm A] getNet]
    }
  }
  return $below
}

proc retap_late_branches {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::retap_reach_um]
  set means [mean_arrivals]
  set candidates {}
  dict for {name pins} [ports_below] {
    set offsets [lmap pin $pins {latest_offset $pin $means}]
    if {[tcl::mathfunc::min {*}$offsets] > $::late_trigger - 20.0
        && [tcl::mathfunc::max {*}$offsets] > $::late_trigger} {
      lappend candidates [list $name $pins [tcl::mathfunc::max {*}$offsets]]
    }
  }

  # the largest late branches first, each port register moved once
  set done {}
  set moved 0
  foreach candidate [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} $candidates] {
    lassign $candidate name pins latest
    set names [lmap pin $pins {get_full_name $pin}]
    set overlap 0
    foreach pin_name $names {
      if {[dict exists $done $pin_name]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set here [get_pins $name/A]
    lassign [[$inst findITerm A] getAvgXY] found x y
    set best ""
    set best_error ""
    set net $input
    for {set level 1} {$level <= 2} {incr level} {
      set parent [tree_driver $net]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      set net [[$parent findITerm A] getNet]
      set grand [tree_driver $net]
      if {$grand eq ""} {
        break
      }
      lassign [[$grand findITerm Y] getAvgXY] found grand_x grand_y
      if {abs($grand_x - $x) + abs($grand_y - $y) > $reach} {
        continue
      }
      set gain [expr {[clk_arrival $here slow] - [clk_arrival [get_pins [$parent getName]/A] slow]}]
      set error [expr {abs($latest - $gain - $::late_target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      utl::info FLW 970 "$name keeps its feed, no net above it lies within reach"
      continue
    }
    foreach pin_name $names {
      dict set done $pin_name 1
    }
    utl::info FLW 971 [format "%s with %d port registers up to %+.1f ps moved from %s to %s, %.1f ps earlier" \
      $name [llength $pins] $latest [$input getName] [$best getName] $best_gain]
    disconnect_pin [$input getName] $here
    connect_pin [$best getName] $here
    drop_idle_buffers $input
    incr moved
  }
  utl::info FLW 972 "$moved tree buffers fed from higher in the tree"
}
