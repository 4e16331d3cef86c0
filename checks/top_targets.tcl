# outline: 2:1, long side west to east
set ratio [expr {double([$die dx]) / [$die dy]}]
target outline [format "%s x %s um, %.3f" [um [$die dx]] [um [$die dy]] $ratio] \
  "2:1 within 1%, wide west-east" [expr {abs($ratio - 2.0) <= 0.02}]

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    dict set banks [$inst getName] $inst
  }
}
set names [lmap index {0 1 2 3 4 5 6 7} {expr {"u_bank$index"}}]
set missing [lmap name $names {expr {[dict exists $banks $name] ? [continue] : $name}}]
target bank_count "[dict size $banks] ([join [lsort [dict keys $banks]]])" "u_bank0 to u_bank7" \
  [expr {[dict size $banks] == 8 && [llength $missing] == 0}]
if {[llength $missing]} {
  error "banks missing: $missing"
}
set master [[dict get $banks u_bank0] getMaster]
aspect_target [$master getWidth] [$master getHeight]

# rows: upper row u_bank0..3 in R0 west to east, lower row u_bank4..7 in MX
# beneath them, so that every bank's pins face the spine
set faults {}
foreach index {0 1 2 3} {
  set upper [dict get $banks u_bank$index]
  set lower [dict get $banks u_bank[expr {$index + 4}]]
  if {[$upper getOrient] ne "R0"} {
    lappend faults "u_bank$index [$upper getOrient]"
  }
  if {[$lower getOrient] ne "MX"} {
    lappend faults "u_bank[expr {$index + 4}] [$lower getOrient]"
  }
}
target bank_orientation "[expr {[llength $faults] ? [join $faults {, }] : {as planned}}]" \
  "upper R0, lower MX" [expr {[llength $faults] == 0}]

set faults {}
foreach index {0 1 2 3} {
  set upper [[dict get $banks u_bank$index] getBBox]
  set lower [[dict get $banks u_bank[expr {$index + 4}]] getBBox]
  if {[$upper xMin] != [$lower xMin]} {
    lappend faults "column $index unaligned"
  }
  if {[$upper yMin] < [$lower yMax]} {
    lappend faults "u_bank$index not above u_bank[expr {$index + 4}]"
  }
  if {$index > 0 && [$upper xMin] <= [[[dict get $banks u_bank[expr {$index - 1}]] getBBox] xMin]} {
    lappend faults "u_bank$index not east of u_bank[expr {$index - 1}]"
  }
}
target bank_rows "[expr {[llength $faults] ? [join $faults {, }] : {two rows of four}}]" \
  "0..3 over 4..7, west to east" [expr {[llength $faults] == 0}]

# channels: between the columns of each row, and the spine between the rows
set widths {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend widths [expr {[[[dict get $banks u_bank$east] getBBox] xMin] - [[[dict get $banks u_bank$west] getBBox] xMax]}]
  }
}
foreach index {0 1 2 3} {
  lappend widths [expr {[[[dict get $banks u_bank$index] getBBox] yMin] - [[[dict get $banks u_bank[expr {$index + 4}]] getBBox] yMax]}]
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
target channel_width "[llength $widths] channels, [um $narrowest] to [um $widest] um" \
  "above 0, at most 12 um" [expr {$narrowest > 0 && $widest <= [ord::microns_to_dbu 12.0]}]

# bank pins on the edge that faces the spine: south in the upper row, north
# in the lower
set misplaced {}
set count 0
dict for {name inst} $banks {
  set box [$inst getBBox]
  set edge [expr {[string index $name end] >= 4 ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pin [$iterm getBBox]
    if {[$pin yMin] != $edge && [$pin yMax] != $edge} {
      lappend misplaced $name/[[$iterm getMTerm] getName]
    }
  }
}
target bank_pin_side "[llength $misplaced] of $count off the spine edge [lrange $misplaced 0 1]" \
  "all on the spine edge" [expr {$count > 0 && [llength $misplaced] == 0}]

# top pins: commands west, results east, clocks, resets and scan south,
# nothing north
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set sides {
  west {enq_* deq_*}
  east {rsp_* lwr_* lrd_* cadj_*}
  south {clk ts_clk rst_n ts_rst_n scan_en test_mode scan_in* scan_out*}
}
set placed {west {} east {} south {} north {} inside {}}
set strays {}
foreach bterm [$block getBTerms] {
  if {[supply [$bterm getNet]]} {
    continue
  }
  set name [$bterm getName]
  set planned none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend strays "$name unplaced"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set side [edge_of $box]
    dict lappend placed $side [list $name $box]
    if {$side ne $planned} {
      lappend strays "$name $side"
    }
  }
}
foreach side {west east south} {
  set count [llength [dict get $placed $side]]
  set wrong [llength [lsearch -all -glob $strays "* $side"]]
  target pins_$side "$count pins, [expr {$count - $wrong}] as planned" [dict get $sides $side] \
    [expr {$count > 0 && $wrong == 0}]
}
target pins_north "[llength [dict get $placed north]] pins" "none" [expr {[llength [dict get $placed north]] == 0}]
target pins_unplanned "[llength $strays] [lrange $strays 0 2]" "none" [expr {[llength $strays] == 0}]

# east edge: link writes in the northern part, link reads and credit
# adjustments in the southern part
set writes_low {}
set reads_high {}
foreach entry [dict get $placed east] {
  lassign $entry name box
  if {[string match lwr_* $name]} {
    lappend writes_low [$box yMin]
  } elseif {[string match lrd_* $name] || [string match cadj_* $name]} {
    lappend reads_high [$box yMax]
  }
}
if {[llength $writes_low] && [llength $reads_high]} {
  set lowest_write [tcl::mathfunc::min {*}$writes_low]
  set highest_read [tcl::mathfunc::max {*}$reads_high]
  target east_order "lwr from [um $lowest_write], lrd and cadj to [um $highest_read] um" \
    "lwr above lrd and cadj" [expr {$lowest_write > $highest_read}]
} else {
  target east_order "lwr [llength $writes_low], lrd and cadj [llength $reads_high] pins" \
    "lwr above lrd and cadj" 0
}

# clk enters at the middle of the south edge, below the central column channel
set channel_west [[[dict get $banks u_bank5] getBBox] xMax]
set channel_east [[[dict get $banks u_bank6] getBBox] xMin]
set clock_pins [[$block findBTerm clk] getBPins]
if {[llength $clock_pins]} {
  set clock_box [[lindex $clock_pins 0] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  target clock_pin "[edge_of $clock_box] at [um $clock_x] um" \
    "south, [um $channel_west] to [um $channel_east]" \
    [expr {[edge_of $clock_box] eq "south" && $clock_x >= $channel_west && $clock_x <= $channel_east}]
} else {
  target clock_pin "unplaced" "south, [um $channel_west] to [um $channel_east]" 0
}

# routing: signals up to M7, M8 and M9 for power alone
routing_target M7
set power_layers {}
set signal_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      if {[supply $net]} {
        dict incr power_layers $layer
      } else {
        incr signal_shapes
      }
    }
  }
}
target power_layers "[dict keys $power_layers] in the grid, $signal_shapes signal shapes" \
  "M8 and M9 supply only" [expr {[dict size $power_layers] == 2 && $signal_shapes == 0}]

slvt_target

# clock insertion across the bank boundary: the top's arrival at each bank
# clock pin plus the latency in the bank's timing view, against the mean
# arrival at the top's own clk registers
source [file dirname [info script]]/bank_clock.tcl
