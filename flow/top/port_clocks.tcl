# No register stays on a tree net above the leaves: the tree builder hung one port register on a
# fourth-level net beside the leaf buffers it feeds, with 97 ps of clock slew at TT (run
# top-route-8). Each interface's port registers are then reported against the mean of them all.
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc clock_iterm {inst} {
  return [$inst findITerm CLK]
}

# arrival in ps of a clk register, empty for other clocks
proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  return [expr {$value in {INF -INF} ? "" : $value}]
}

# tree nets: a leaf drives registers only, the level above drives leaf buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a net behind anything but buffers and inverters is left alone
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# the tree builder's dummy loads (clkload*) drive nothing
proc is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc is_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_register $inst] && ![is_dummy $inst]} {
      return 0
    }
  }
  return 1
}

proc leaf_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [is_leaf $output]} {
      lappend children $output
    }
  }
  return $children
}

proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# registers on the paths of each interface's ports, traced through the top's logic
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend forward [$bterm getNet]
        } else {
          lappend backward [$bterm getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return [dict values $found]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / [llength $values]}]
}

# registers that the tree builder hung above the leaves move to the nearest leaf of their net
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf $net] || [behind_gate $net]} {
    continue
  }
  set children [leaf_children $net]
  foreach iterm [registers_on $net] {
    if {[llength $children] == 0} {
      utl::warn FLW 953 "[[$iterm getInst] getName] stays on [$net getName], which drives no leaf"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance ""
    foreach child $children {
      lassign [[driver_of $child] getAvgXY] found child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $child
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr lifted
  }
}
utl::info FLW 950 "$lifted registers moved from tree nets above the leaves to a leaf"
estimate_parasitics -placement

set interfaces {
  west {enq_* deq_*}
  response {rsp_*}
  link_write {lwr_*}
  link_read {lrd_*}
  credit {cadj_*}
}
set groups {}
set all {}
foreach {interface patterns} $interfaces {
  set registers {}
  foreach inst [port_registers $patterns] {
    set net [[clock_iterm $inst] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![behind_gate $net]
        && [arrival [clock_iterm $inst]] ne ""} {
      lappend registers $inst
    }
  }
  dict set groups $interface $registers
  lappend all {*}$registers
}
set all [lsort -unique $all]

# skew of each interface's port registers against the mean of them all
proc report_port_skew {groups all} {
  set target [mean [lmap inst $all {arrival [clock_iterm $inst]}]]
  dict for {interface registers} $groups {
    if {[llength $registers] == 0} {
      continue
    }
    set values [lmap inst $registers {arrival [clock_iterm $inst]}]
    utl::info FLW 952 [format "%s: %d port registers from %+.1f to %+.1f ps about the mean of %.1f ps" \
      $interface [llength $registers] [expr {[tcl::mathfunc::min {*}$values] - $target}] \
      [expr {[tcl::mathfunc::max {*}$values] - $target}] $target]
  }
}
report_port_skew $groups $all
