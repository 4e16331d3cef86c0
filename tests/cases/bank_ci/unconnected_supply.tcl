# bad input for the bank's CI flow check: one standard cell loses its VDD connection
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
