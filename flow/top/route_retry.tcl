# The detailed router of a round can stop with DRT-1231 on the pin of a net that the round left
# alone, once a cell beside it has moved (u_west bank_seen_busy[5] SE in the first closure round
# of run relayout-20). The wires of every net so named go, global route takes them again, and the
# detailed route starts over, at most three times.
proc detailed_route_retrying {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt == 3} {
      error $message
    }
    widen_route_layers
    global_route -start_incremental
    foreach {found pin} $pins {
      set name $pin
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 1033 "$name had no access point, [$net getName] is routed again"
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    narrow_route_layers
  }
}
