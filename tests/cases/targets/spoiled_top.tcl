# bad input for the targets check at the top: u_bank5 in R0, u_bank2 moved
# 2 um east, one link-write pin on the north edge, and every LVT cell
# swapped to SLVT
set block [ord::get_db_block]

set bank [$block findInst u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient R0
puts "turned u_bank5 to R0"

set bank [$block findInst u_bank2]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 2000}] $y
puts "moved u_bank2 2 um east"

set pin [lindex [[$block findBTerm {lwr_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set north [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 300000 [expr {$north - $height}] [expr {300000 + $width}] $north
puts "moved lwr_valid\[0\] to the north edge"

source [file dirname [info script]]/slvt.tcl
