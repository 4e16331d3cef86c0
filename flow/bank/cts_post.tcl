set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the free-running register tree: from the clock port through tree buffers, never through a
# clock gate
set tree {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# leaf buffers of that tree: those that drive register clock pins
set leaves {}
dict for {name net} $tree {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "no leaf buffer of the free-running clock tree found"
}

# Each SRAM gets a buffer of the leaf size beside its clock pins, driven by the net that feeds the
# nearest leaf buffer, so that the SRAM sits at the same tree depth as the registers around it.
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_clock [$inst findITerm rclk]
  lassign [$read_clock getAvgXY] found x y

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  set name [string map {\\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clkbuf_$sram_count"]
  set net [odb::dbNet_create $block "sram_clk_$sram_count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $read_clock connect $net
  [$inst findITerm wclk] connect $net

  # into the pin channel, beside the pins
  set bounds [$inst getBBox]
  set offset [expr {int(1.5 * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$bounds xMax] + $offset}]
  } else {
    set buffer_x [expr {[$bounds xMin] - $offset - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - 2 * $offset}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "$name clocked by [$buffer getName] from [$feed getName]"
  incr sram_count
}
if {$sram_count != 8} {
  utl::error FLW 924 "expected eight SRAMs, clocked $sram_count"
}
global_connect
detailed_placement

source $::env(FLOW_COMMON)/cts_repair.tcl
