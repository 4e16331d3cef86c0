# bad input for the bank's CI flow check: one SRAM is moved onto another
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus LOCKED
puts "moved [$second getName] onto [$first getName]"
