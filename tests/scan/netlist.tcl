read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}
if {[info exists ::env(SCAN_STITCHED_DB)] && $::env(SCAN_STITCHED_DB) ne ""} {
  write_db $::env(SCAN_STITCHED_DB)
}
write_verilog $::env(SCAN_NETLIST)
