# bad input for the layer targets: one signal net routed on M8 in place of
# its own wires, and a special wire on M9 for another
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend nets $net
  }
  if {[llength $nets] == 2} {
    break
  }
}
lassign $nets routed special

if {[$routed getWire] ne "NULL"} {
  odb::dbWire_destroy [$routed getWire]
}
set wire [odb::dbWire_create $routed]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 30000 10000
$encoder end
puts "routed [$routed getName] on M8"

set swire [odb::dbSWire_create $special ROUTED]
odb::dbSBox_create $swire [$tech findLayer M9] 10000 20000 30000 21000 STRIPE
puts "gave [$special getName] a special wire on M9"
