# lockup latch clocks and the banks' clock pins against the top's registers
source $::env(FLOW_TOP)/cts_balance.tcl

# Hold repair may take the kit's delay cells, which give the port and bank-boundary paths their
# delay in fewer cells than buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# the balance buffers are legalised before the tree is held
detailed_placement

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
