# The top's own cells share the channels and margins with the tree. Its buffers are held in place
# through repair, so that the legaliser makes room for hold buffers by moving data cells, and the
# port registers keep the arrivals that the tree builder balanced.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
utl::info FLW 941 "$held clock tree cells held in place"

source $::env(FLOW_COMMON)/cts_repair.tcl
