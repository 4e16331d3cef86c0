# bad input for the bank's floorplan check: a macro turned to R180, the clock pin moved to the
# west end of the south edge, and one scan flop's SE cut from scan_en
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    puts "turned [$inst getName] to R180"
    break
  }
}

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 2000 0 [expr {2000 + $width}] $height
puts "moved clk to x = 2 um"

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    puts "cut [$inst getName]/SE"
    break
  }
}
