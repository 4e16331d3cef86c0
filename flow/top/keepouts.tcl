# keep-outs for the top's own cells, from the placed banks: the column
# channels carry wires only, and spine cells stay in a band along its middle
set band 6.0
set block [ord::get_db_block]

set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set box [$inst getBBox]
  set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  if {[$inst getOrient] eq "MX"} {
    lappend lower $bounds
  } else {
    lappend upper $bounds
  }
}

# column channels
foreach row [list $lower $upper] {
  set row [lsort -real -index 0 $row]
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    lassign [lindex $row $i] left y_min x_min y_max
    set x_max [lindex $row [expr {$i + 1}] 0]
    create_blockage -region [list $x_min $y_min $x_max $y_max] -soft
  }
}

# spine edges
set spine_min [tcl::mathfunc::max {*}[lmap box $lower {lindex $box 3}]]
set spine_max [tcl::mathfunc::min {*}[lmap box $upper {lindex $box 1}]]
set west [tcl::mathfunc::min {*}[lmap box $lower {lindex $box 0}]]
set east [tcl::mathfunc::max {*}[lmap box $lower {lindex $box 2}]]
set edge [expr {($spine_max - $spine_min - $band) / 2}]
create_blockage -region [list $west $spine_min $east [expr {$spine_min + $edge}]] -soft
create_blockage -region [list $west [expr {$spine_max - $edge}] $east $spine_max] -soft
utl::info FLW 4 "spine band [format {%.3f to %.3f} [expr {$spine_min + $edge}] [expr {$spine_max - $edge}]]"
