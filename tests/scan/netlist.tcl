read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}
if {[info exists ::env(SCAN_STITCHED_DB)] && $::env(SCAN_STITCHED_DB) ne ""} {
  write_db $::env(SCAN_STITCHED_DB)
}
# Nets that share an instance's name take a suffix, as the top's closure stage renames them
# (flow/top/closure_names.tcl): the placed top names each crossing repeater's net after the
# repeater, and Icarus then refuses the netlist ('crossing_far_9' declared twice, run top-route-14).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "$renamed nets renamed apart from the instances of the same name"
write_verilog $::env(SCAN_NETLIST)
