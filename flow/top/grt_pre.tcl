# The tree's non-default rules are taken off before global route. With them every round that
# could not clear the overflow dropped the rule of one clock net and started ten rounds again,
# which took 30 minutes, and the incremental route after repair did not end in 23 minutes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 981 "$cleared nets routed with the default rule"
