# link writes to the eastern half of the north edge, at its east end nearest
# their egress registers in the east margin, lane by lane from the west
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [$tech findLayer $::env(IO_PLACER_V)]

set moved {}
foreach bterm [$block getBTerms] {
  if {[string match lwr_* [$bterm getName]]} {
    lappend moved $bterm
  }
}
if {[llength $moved] == 0} {
  utl::error FLW 901 "no lwr_* ports"
}

# pitch and depth of the base's pins on the south edge, which share the layer
set south {}
set depth 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [$box yMin] == [$die yMin]} {
        lappend south [expr {([$box xMin] + [$box xMax]) / 2}]
        set depth [$box getDY]
      }
    }
  }
}
set south [lsort -integer $south]
set pitch 0
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  if {$right > $left && ($pitch == 0 || $right - $left < $pitch)} {
    set pitch [expr {$right - $left}]
  }
}
if {$pitch == 0} {
  utl::error FLW 902 "no base pins on $::env(IO_PLACER_V) to take the pitch from"
}

# Tracks under a supply strap of the same layer are left out, so that each pin
# runs straight down into the north margin.
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] >= [$core yMax] - [ord::microns_to_dbu 1.0]} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set slots {}
foreach x [lreverse [[$block findTrackGrid $layer] getGridX]] {
  if {$x > [$core xMax] - $clearance || $x < $middle} {
    continue
  }
  if {[llength $slots] && [lindex $slots end] - $x < $pitch} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $x
  }
  if {[llength $slots] == [llength $moved]} {
    break
  }
}
if {[llength $slots] < [llength $moved]} {
  utl::error FLW 903 "[llength $slots] free slots for [llength $moved] link-write pins"
}
set slots [lreverse $slots]

# lane order: valid, address and successor of lane 0, then lane 1, and so on
set lanes [llength [lsearch -all -glob [lmap bterm $moved {$bterm getName}] lwr_valid*]]
set width [expr {([llength $moved] - $lanes) / (2 * $lanes)}]
proc pin_rank {name lanes width} {
  regexp {^lwr_(\w+)\[(\d+)\]$} $name -> field bit
  switch $field {
    valid { return [expr {$bit * (2 * $width + 1)}] }
    addr { return [expr {($bit / $width) * (2 * $width + 1) + 1 + $bit % $width}] }
    next { return [expr {($bit / $width) * (2 * $width + 1) + 1 + $width + $bit % $width}] }
  }
  utl::error FLW 904 "unexpected link-write port $name"
}
set ranked [lsort -integer -index 0 [lmap bterm $moved {
  list [pin_rank [$bterm getName] $lanes $width] [$bterm getName]
}]]

set y [ord::dbu_to_microns [expr {[$die yMax] - $depth / 2}]]
foreach entry $ranked x $slots {
  place_pin -pin_name [lindex $entry 1] -layer $::env(IO_PLACER_V) \
    -location [list [ord::dbu_to_microns $x] $y] -force_to_die_boundary -placed_status
}
utl::info FLW 905 "[llength $moved] link-write pins on the north edge from [ord::dbu_to_microns [lindex $slots 0]] to [ord::dbu_to_microns [lindex $slots end]] um"
