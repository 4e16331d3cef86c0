# Small blocks for the pin table: every pin placed on an edge (placed.odb), then one pin left
# unplaced (unplaced.odb), then one pin inside the die (off_edge.odb).
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pins_case]
$block setDieArea [odb::new_Rect 0 0 20000 10000]
set m4 [[$db getTech] findLayer M4]
set m5 [[$db getTech] findLayer M5]

proc pin {name direction layer x1 y1 x2 y2} {
  global block
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set shape [odb::dbBPin_create $bterm]
  odb::dbBox_create $shape $layer $x1 $y1 $x2 $y2
  $shape setPlacementStatus PLACED
  return $shape
}

# one pin on each edge, a bus of two on the west
pin {data[0]} INPUT $m4 0 2000 192 2024
pin {data[1]} INPUT $m4 0 4000 192 4024
pin valid OUTPUT $m5 9988 9808 10012 10000
pin result OUTPUT $m4 19808 5000 20000 5024
pin clk INPUT $m5 4988 0 5012 192

set supply [odb::dbNet_create $block VDD]
$supply setSpecial
$supply setSigType POWER
set supply_pin [odb::dbBTerm_create $supply VDD]
$supply_pin setSigType POWER
set strap [odb::dbBPin_create $supply_pin]
odb::dbBox_create $strap $m5 2000 0 2100 10000
$strap setPlacementStatus FIRM

write_db $::env(CASE_DIR)/placed.odb

set valid [lindex [[$block findBTerm valid] getBPins] 0]
$valid setPlacementStatus NONE
write_db $::env(CASE_DIR)/unplaced.odb
$valid setPlacementStatus PLACED

odb::dbBox_destroy [lindex [[lindex [[$block findBTerm result] getBPins] 0] getBoxes] 0]
odb::dbBox_create [lindex [[$block findBTerm result] getBPins] 0] $m4 15000 5000 15192 5024
write_db $::env(CASE_DIR)/off_edge.odb
