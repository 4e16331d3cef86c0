# bank placement: two rows of four, upper row u_bank0..u_bank3 in R0 with
# pins on the south edge, lower row u_bank4..u_bank7 mirrored (MX), so every
# bank's pins face the spine
set channel 12.0
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 1 "found [llength $banks] qdm_bank instances, the floorplan needs 8"
}

set master [[lindex $banks 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# place_macro puts a bank on the 48 nm grid of the M4 and M5 tracks, so the
# columns are rounded down to it one after the other, and no channel grows
# past 12 um
proc on_grid {value} {
  set grid 0.048
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set columns [list $channel]
for {set column 1} {$column < 4} {incr column} {
  lappend columns [on_grid [expr {[lindex $columns end] + $width + $channel}]]
}
# the rows sit in the middle of the die's height
lassign [ord::get_die_area] die_west die_south die_east die_north
set lower_y [on_grid [expr {($die_north - $die_south - 2 * $height - $channel) / 2}]]
set upper_y [on_grid [expr {$lower_y + $height + $channel}]]

foreach inst $banks {
  set name [$inst getName]
  if {![regexp {u_bank(\d)$} $name -> index]} {
    utl::error FLW 2 "bank instance $name has no index in its name"
  }
  set column [expr {$index % 4}]
  set x [lindex $columns $column]
  if {$index < 4} {
    set y $upper_y
    set orient R0
  } else {
    set y $lower_y
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 3 "$name at [format {%.3f %.3f} $x $y] $orient"
}
