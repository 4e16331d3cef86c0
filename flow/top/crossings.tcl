# Planned crossings. A net that runs from the spine over a bank row to a margin, or from a margin
# to the spine, gets a driver of its own at the row's edge on its driver's side and, where its far
# loads spread, a repeater at the far edge. Global route then keeps the crossing straight on M7
# (grt_pre.tcl). Left to repair on placement estimates, such nets kept weak drivers and ran down
# the column channels on M3, up to 1.10 ns of slew at SS (run top-route-8).
set block [ord::get_db_block]
set ::offset [ord::microns_to_dbu 2.5]
set spread_limit [ord::microns_to_dbu 12.0]

# bands from south to north: 0 south margin, 1 lower row, 2 spine, 3 upper row, 4 north margin
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    lappend rows [$inst getOrient] [$inst getBBox]
  }
}
set ::lower_min 1e12
set ::lower_max -1e12
set ::upper_min 1e12
set ::upper_max -1e12
set west 1e12
set east -1e12
foreach {orient box} $rows {
  if {$orient eq "MX"} {
    set ::lower_min [expr {min($::lower_min, [$box yMin])}]
    set ::lower_max [expr {max($::lower_max, [$box yMax])}]
  } else {
    set ::upper_min [expr {min($::upper_min, [$box yMin])}]
    set ::upper_max [expr {max($::upper_max, [$box yMax])}]
  }
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
}

proc band {y} {
  if {$y < $::lower_min} { return 0 }
  if {$y <= $::lower_max} { return 1 }
  if {$y < $::upper_min} { return 2 }
  if {$y <= $::upper_max} { return 3 }
  return 4
}

# the edge of the row next to a band, just outside the row, in that band
proc edge {from to} {
  if {$to > $from} {
    return [expr {$from == 0 ? $::lower_min - $::offset : $::upper_min - $::offset}]
  }
  return [expr {$from == 4 ? $::upper_max + $::offset : $::lower_max + $::offset}]
}

# a buffer that takes the given loads off the net
proc split_net {net pins master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block $name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $branch
}

# a bank pin counts in the spine, where it faces
proc pin_band {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    return 2
  }
  lassign [$iterm getAvgXY] found x y
  return [band $y]
}

set resized 0
set inserted 0
set repeaters 0
set crossings 0
set strong [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "qdm_bank" && [llength $loads] == 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set from [pin_band $driver]
  if {$from % 2} {
    continue
  }

  # far loads by band, over the banks only
  set far {}
  foreach iterm $loads {
    set to [pin_band $iterm]
    lassign [$iterm getAvgXY] found x y
    if {$to % 2 || abs($to - $from) < 2 || $x < $west || $x > $east} {
      continue
    }
    dict lappend far $to $iterm
  }
  if {[dict size $far] == 0} {
    continue
  }
  incr crossings

  dict for {to pins} $far {
    set xs 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr xs $x
    }
    set x [expr {$xs / [llength $pins]}]
    set near_y [edge $from $to]
    set far_y [edge $to $from]

    # A buffer or inverter on the driver's side that drives only this crossing is made strong in
    # place. Any other driver gets a new buffer at the row's edge.
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[llength $pins] == [llength $loads] && [regexp {^(BUF|INV)x} $master]} {
      if {[string match BUF* $master] && $master ne "BUFx8_ASAP7_75t_L"} {
        $driver_inst swapMaster $strong
        incr resized
      }
      set crossing_net $net
    } else {
      set crossing_net [split_net $net $pins $strong crossing_$inserted $x $near_y]
      incr inserted
    }

    # a repeater at the far edge for loads that spread along the margin
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $pins] > 1 && $spread > $spread_limit} {
      split_net $crossing_net $pins $repeater crossing_far_$repeaters $x $far_y
      incr repeaters
    }
  }
}
if {$crossings == 0} {
  utl::error FLW 983 "no net crosses a bank row"
}
global_connect
utl::info FLW 984 "$crossings crossing nets: $resized drivers made x8, $inserted edge buffers, $repeaters far repeaters"
