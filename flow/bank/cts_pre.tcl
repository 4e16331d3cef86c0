# scan chains, stitched by placement before the tree so that repair sees them
source $::env(FLOW_BANK)/scan_stitch.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl

set block [ord::get_db_block]

# The SRAMs' clock pins leave the clock net while the tree is built, so that the builder makes no
# macro tree for them. cts_post.tcl hangs them on the register tree's leaf nets.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
utl::info FLW 925 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
