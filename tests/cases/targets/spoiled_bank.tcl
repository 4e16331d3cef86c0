# bad input for the targets check of the bank: the outline cut to 80 um of
# height, and every LVT cell in SLVT
set block [ord::get_db_block]

set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 80000}]
$block setDieArea $outline
puts "cut the outline to 80 um of height"

source [file dirname [info script]]/slvt.tcl
