read_db $::env(BANK_CHECK_DB)

# for a test, a script that spoils the database first
if {[info exists ::env(BANK_CHECK_EDIT)] && $::env(BANK_CHECK_EDIT) ne ""} {
  source $::env(BANK_CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed figure} {
  global failures
  if {$passed} {
    puts [format "pass  %-22s %s" $name $figure]
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilisation: cells, taps and macros over the core, between the 54% start and the 65% at which
# legalisation starts to cost timing
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check utilisation [expr {$utilisation >= 52.0 && $utilisation <= 65.0}] [format "%.1f%%" $utilisation]

set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set die_actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
check die_size [expr {$die_setting eq $die_actual}] "[um [$die dx]] x [um [$die dy]] um"

# keep-outs: no rows and no cells within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      lappend intruders [$row getName]
    }
  }
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keepout]} {
      lappend intruders [$cell getName]
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] rows or cells inside a macro halo"

# pins: signals on the south edge, on M5, the clock at its middle; supplies on M6
set misplaced {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend misplaced "[$bterm getName] on $layer"
        }
      } elseif {[$box yMin] != [$die yMin] || $layer ne "M5"} {
        lappend misplaced "[$bterm getName] at [um [$box xMin]] [um [$box yMin]] on $layer"
      }
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced: [lrange $misplaced 0 4]"

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
check clock_pin [expr {$clock_offset <= $dbu}] "[um $clock_offset] um from the middle of the south edge"

# macros: eight, R0 or MY, flush with the top of the core, group 0 west and group 1 east, and each
# pin edge (west in R0) facing a channel of at least 6 um
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    lappend faults "$name in $orientation"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend faults "$name not flush with the core's top"
  }
  if {[regexp {g_macro\[[0-3]\]} $name] && [$box xMax] > $middle || [regexp {g_macro\[[4-7]\]} $name] && [$box xMin] < $middle} {
    lappend faults "$name in the wrong half"
  }

  if {$orientation eq "R0"} {
    set free [expr {[$box xMin] - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box xMax] <= [$box xMin]} {
        set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
      }
    }
  } else {
    set free [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box xMin] >= [$box xMax]} {
        set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
      }
    }
  }
  if {$free < 6 * $dbu} {
    lappend faults "$name faces a channel of [um $free] um"
  }
}
check macro_count [expr {[llength $macros] == 8}] [llength $macros]
check macro_placement [expr {[llength $faults] == 0}] [lrange $faults 0 3]

# scan: every flop is a scan flop whose SE, like every clock gate's, comes from scan_en through
# buffers alone, and whose SI is driven
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set flops 0
set faults {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend faults "[$cell getName] is $master"
  } elseif {[string match SDF* $master]} {
    incr flops
    if {![from_scan_enable [$cell findITerm SE]]} {
      lappend faults "[$cell getName]/SE not on scan_en"
    }
    if {[[$cell findITerm SI] getNet] eq "NULL"} {
      lappend faults "[$cell getName]/SI floats"
    }
  } elseif {[string match ICG* $master]} {
    if {![from_scan_enable [$cell findITerm SE]]} {
      lappend faults "[$cell getName]/SE not on scan_en"
    }
  }
}
check scan_flops [expr {$flops > 0 && [llength $faults] == 0}] "$flops scan flops, [llength $faults] faults [lrange $faults 0 3]"

# routing layers: M2 to M6 in the settings, nothing above M6 in the grid
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set settings "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check routing_layers [expr {$settings eq "M2 to M6" && [llength $high] == 0}] \
  "$settings, [llength $high] supply shapes above M6"

# at most a quarter of the cells in SLVT
set slvt 0
foreach cell $cells {
  if {[string match *_SL [[$cell getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
check slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells" $share [llength $cells]]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: pass"
