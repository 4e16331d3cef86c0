# The detailed router of a round can stop with DRT-1231 on the pin of a net that the round left
# alone, once a cell beside it has moved (u_west bank_seen_busy[5] SE in the first closure round
# of run relayout-20). The wires of every net so named go, global route takes them again, and the
# detailed route starts over, at most three times.
# A route that ends with markers goes again in the same way for the nets that the marker report
# names, at most twice. The first closure round of run relayout-20 ended with 273 markers after
# such a new start.
proc reroute_nets {names} {
  set block [ord::get_db_block]
  widen_route_layers
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [lrange [$net getITerms] 0 0] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  narrow_route_layers
}

proc detailed_route_retrying {args} {
  set block [ord::get_db_block]
  set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  set restarts 0
  set cleanups 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      set nets {}
      foreach {found pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        lappend nets [$net getName]
        utl::warn FLW 1033 "$pin had no access point, [$net getName] is routed again"
      }
      if {[llength $nets] == 0 || [incr restarts] > 3} {
        error $message
      }
      reroute_nets $nets
      continue
    }
    set markers [detailed_route_num_drvs]
    if {$markers == 0 || [incr cleanups] > 2} {
      return
    }
    set channel [open $report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set nets [lmap name $nets {string range $name 4 end}]
    utl::warn FLW 1034 "$markers markers after the detailed route, [llength $nets] nets routed again"
    reroute_nets $nets
  }
}
