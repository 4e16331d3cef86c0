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
into_margin $block {u_lrd_merge u_link_return u_reconciler} $west $east \
  [expr {[$core yMin] + $inset}] [expr {$lower_bottom - $inset}]

# bank outputs get their buffers once the cells are placed, then every crossing its driver
source [file join [file dirname [info script]] bank_buffers.tcl]
source [file join [file dirname [info script]] crossings.tcl]
