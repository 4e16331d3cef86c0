# bad input for the scan check: the fifth flop of chain 1 taken out of its chain, with the sixth fed
# from the fourth, so the chain is one flop short of the reports
set block [ord::get_db_block]
set names {}
set channel [open $::env(SCAN_ORDER)]
foreach line [split [read $channel] \n] {
  if {[regexp {^1 (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $channel
set removed [$block findInst [lindex $names 4]]
set next [$block findInst [lindex $names 5]]
set head [[$removed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $head
[$removed findITerm SI] disconnect
[$removed findITerm SI] connect [[$removed findITerm QN] getNet]
puts "[$removed getName] taken out of chain 1"
