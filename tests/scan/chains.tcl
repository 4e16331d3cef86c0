set block [ord::get_db_block]
set errors 0

proc fail {message} {
  global errors
  puts "chains: $message"
  incr errors
}

proc read_lines {name} {
  if {![file exists $name]} {
    utl::error FLW 971 "no report $name"
  }
  set channel [open $name]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# lengths from the chain report, order from the order report
set lengths [dict create]
foreach line [lrange [read_lines $::env(SCAN_CHAINS)] 1 end] {
  if {![regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
    utl::error FLW 972 "unparsed line in $::env(SCAN_CHAINS): $line"
  }
  dict set lengths $chain $length
}
set orders [dict create]
foreach line [read_lines $::env(SCAN_ORDER)] {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    utl::error FLW 973 "unparsed line in $::env(SCAN_ORDER): $line"
  }
  dict lappend orders $chain $name
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set expected {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend expected $chain
}
if {$chain_count == 0 || [lsort -integer [dict keys $lengths]] ne $expected
    || [lsort -integer [dict keys $orders]] ne $expected} {
  utl::error FLW 974 "$chain_count scan_in ports, chains [dict keys $lengths] in the chain report\
    and [dict keys $orders] in the order report"
}

# The chain elements that a net reaches through buffers and inverters, each with the count of
# inverters passed. An element is a scan flop's SI, a lockup latch's D, a bank's scan_in or a
# scan_out port.
proc reached {net} {
  set found {}
  set visited [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
      } elseif {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list bank $iterm $inversions]
      }
    }
  }
  return $found
}

# each chain from scan_in to scan_out, against both reports
set traced_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  set flops 0
  set previous "scan_in\[$chain\]"
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain: $previous drives no net"
      break
    }
    set found [reached $net]
    if {[llength $found] != 1} {
      fail "chain $chain: $previous reaches [llength $found] chain elements\
        ([join [lmap element $found {lindex $element 0}] {, }])"
      break
    }
    lassign [lindex $found 0] kind object inversions
    if {$inversions % 2} {
      fail "chain $chain: $inversions inverters after $previous"
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain: $previous reaches port $object"
      }
      break
    }
    if {[llength $names] > 100000} {
      fail "chain $chain: no end after 100,000 elements"
      break
    }
    switch -- $kind {
      flop {
        set previous [$object getName]
        set net [[$object findITerm QN] getNet]
        incr flops
      }
      lockup {
        set previous [$object getName]
        set net [[$object findITerm Q] getNet]
      }
      bank {
        # the bank's own run traces its inside, so the chain goes on at the same bank's scan_out
        set bank [$object getInst]
        set pin [[$object getMTerm] getName]
        set previous "[$bank getName]/$pin"
        set net [[$bank findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    lappend names $previous
  }
  incr traced_flops $flops

  set listed [dict get $orders $chain]
  if {$names ne $listed} {
    set index 0
    while {[lindex $names $index] eq [lindex $listed $index]} {
      incr index
    }
    fail "chain $chain: element $index is [lindex $names $index] in the database and\
      [lindex $listed $index] in the order report"
  }
  if {$flops != [dict get $lengths $chain]} {
    fail "chain $chain: $flops flops in the database, [dict get $lengths $chain] in the chain report"
  }
  puts "chains: chain $chain, $flops flops, [llength $names] elements traced"
}

# every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $traced_flops} {
  fail "$scan_flops scan flops in the database, $traced_flops on the chains"
}

if {$errors} {
  utl::error FLW 975 "$errors chain errors against $::env(SCAN_CHAINS) and $::env(SCAN_ORDER)"
}
puts "chains: $chain_count chains and $traced_flops flops agree with the chain and order reports"
