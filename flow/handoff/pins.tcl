read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Supply pins are straps over the whole block and stay out of the table.
# Every signal pin must be one placed shape on exactly one die edge.
set rows {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend faults "$name has [llength $pins] pins"
    continue
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
    lappend faults "$name is not placed"
    continue
  }
  set boxes [$pin getBoxes]
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]

  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[llength $edges] != 1} {
    lappend faults "$name lies on [expr {[llength $edges] ? [join $edges { and }] : {no}}] die edge"
    continue
  }
  set edge [lindex $edges 0]

  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list [lsearch {west north east south} $edge] $along $name \
    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [microns $x] [microns $y] [microns [$box getDX]] [microns [$box getDY]]]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "pin fault: $fault"
  }
  error "[llength $faults] pins cannot be placed in the table"
}
if {![llength $rows]} {
  error "the database has no signal pins"
}

# by edge, clockwise from the west, and along each edge from its low end
set output [open $::env(PINS_CSV) w]
puts $output "pin,direction,edge,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -dictionary $rows]]] {
  puts $output [join [lrange $row 2 end] ,]
}
close $output
puts "pins: [llength $rows]"
