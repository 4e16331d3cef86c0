# The link-write merge moves into the north margin, and the link-read merge, the link return and
# the reconciler into the south margin, as the channel plan splits the traffic. Left where global
# placement put them, along the spine, their buses overflowed the spine's horizontal tracks and the
# M6 over the banks. Each cell keeps its x, so every bank's bus runs straight up or down over the
# bank on M7 and along the margin. Legalisation follows in the flow.

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]

set upper_top [$core yMin]
set lower_bottom [$core yMax]
set west [$core xMax]
set east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set box [$inst getBBox]
  set upper_top [expr {max($upper_top, [$box yMax])}]
  set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
}

proc into_margin {block modules x_min x_max y_min y_max} {
  set height [expr {$y_max - $y_min}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] ni $modules || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    # cells that global placement put in the west or east margin, beside their pins, stay there
    if {$x < $x_min || $x > $x_max - [[$inst getMaster] getWidth]} {
      continue
    }
    # spread over the margin's height by the old distance from the spine
    set y [expr {$y_min + ($y % $height) - ($y % $height) % 270}]
    set y [expr {min($y, $y_max - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 971 "no placed instance of $modules"
  }
  utl::info FLW 972 "$moved instances of $modules moved into the margin"
}

into_margin $block {u_lwr_merge} $west $east [expr {$upper_top + $inset}] [expr {[$core yMax] - $inset}]
into_margin $block {u_lrd_merge u_link_return} $west $east \
  [expr {[$core yMin] + $inset}] [expr {$lower_bottom - $inset}]

# The reconciler selects among the eight banks' notice buses. Spread over the margin's width with
# the link return beside it, that select missed setup by 237 ps at placement, so its cells go into
# the margin's east end, between u_bank7's west edge and the die's east margin, where its credit
# adjustments and lane-4 link reads leave. Each cell keeps its order along the die.
set span [expr {$east - [$core xMin]}]
set corner_west [expr {$east - [ord::microns_to_dbu 108.0]}]
set moved 0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] /] 0] ne "u_reconciler" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$corner_west + ($x - [$core xMin]) * ($east - $corner_west - [[$inst getMaster] getWidth]) / $span}]
  set height [expr {$lower_bottom - $inset - [$core yMin] - $inset}]
  set y [expr {[$core yMin] + $inset + ($y % $height) - ($y % $height) % 270}]
  set y [expr {min($y, $lower_bottom - $inset - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 973 "$moved instances of u_reconciler moved into the margin's east end"

# bank outputs get their buffers once the cells are placed, then every crossing its driver
source [file join [file dirname [info script]] bank_buffers.tcl]
source [file join [file dirname [info script]] crossings.tcl]
