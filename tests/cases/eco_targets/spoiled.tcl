# bad input for the ECO targets check: one link-write pin on the western half
# of the north edge and one back on the east edge, the base's 470 ps on the
# west inputs and the dequeue responses, one top cell more than 3% added or
# moved, and the bank's figures from a run on another database
set block [ord::get_db_block]
set die [$block getDieArea]

proc move_pin {block name layer x0 y0 x1 y1} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  puts "moved $name to $x0 $y0"
}
move_pin $block {lwr_valid[0]} M5 100008 [expr {[$die yMax] - 84}] 100032 [$die yMax]
move_pin $block {lwr_addr[0]} M4 [expr {[$die xMax] - 84}] 150000 [$die xMax] 150024

set channel [open $sdc]
set text [read $channel]
close $channel
regsub -- {-max 612 \$west_inputs} $text {-max 470 $west_inputs} text
regsub -- {-max 588 \$responses} $text {-max 470 $responses} text
set sdc [file join $::env(RESULTS_DIR) spoiled.sdc]
set channel [open $sdc w]
puts $channel $text
close $channel
puts "wrote $sdc with the base's 470 ps on the west inputs and the responses"

# moved cells that bring the top's change to one instance over the bound
set instances [dict get $levels qdm_top instances]
set moved [expr {$instances * 3 / 100 + 1 - [dict get $levels qdm_top cells_added]}]
dict set levels qdm_top cells_moved $moved
dict set levels qdm_bank run 0
puts "set $moved top cells moved of $instances and the bank's run on another database"
