set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the cell or port that drives a net, and where it is
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc driver_centre {net} {
  set source [driver $net]
  if {[string match *dbITerm* $source]} {
    return [centre [[$source getInst] getBBox]]
  }
  return [centre [[lindex [$source getBPins] 0] getBBox]]
}

# Walk upstream from a pin through buffers and inverters, and with through_gates also through
# clock gates. The walk ends at a port, whose name is returned, or at any other cell.
proc source_of {iterm through_gates} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      return [expr {$source eq "NULL" ? "NULL" : [$source getName]}]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {$through_gates && [string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return $inst
    }
  }
}

# scan flops by clock
set clk_flops {}
set ts_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 951 "[$inst getName] ($master) samples on the falling edge and cannot join a chain"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [source_of [$inst findITerm CLK] 1]
  switch -- $clock {
    clk {lappend clk_flops $inst}
    ts_clk {lappend ts_flops $inst}
    default {utl::error FLW 952 "[$inst getName] is clocked from $clock, neither clk nor ts_clk"}
  }
}

# The first stage of a synchronizer may drive nothing but its second stage, so the second
# stage follows it in the chain and is left out of the placement-ordered pool.
set follower [dict create]
foreach first $clk_flops {
  if {[lsearch -exact $ts_flops [source_of [$first findITerm D] 0]] < 0} {
    continue
  }
  foreach second $clk_flops {
    if {[source_of [$second findITerm D] 0] eq $first} {
      dict set follower $first $second
      utl::info FLW 953 "synchronizer [$first getName] is followed by [$second getName]"
    }
  }
}
set pool {}
set followers [dict values $follower]
foreach inst $clk_flops {
  if {[lsearch -exact $followers $inst] < 0} {
    lappend pool [list $inst {*}[centre [$inst getBBox]]]
  }
}

# greedy walk from a point, always to the nearest flop not yet taken
proc nearest_walk {flops x y follower} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    set flops [lreplace $flops $best $best]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

# Chain 4c+k runs through chain k of the upper bank in column c, then of the bank below it. The
# top's own clk flops are shared out in placement order: four columns by x, each cut into four by
# y, so that every chain gets a compact group of equal size.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    lappend banks [list $inst {*}[centre [$inst getBBox]]]
  }
}
set die_middle [lindex [centre [$block getDieArea]] 1]
set upper {}
set lower {}
foreach bank [lsort -integer -index 1 $banks] {
  if {[lindex $bank 2] > $die_middle} {
    lappend upper [lindex $bank 0]
  } else {
    lappend lower [lindex $bank 0]
  }
}
set columns [llength $upper]
set bank_chains 0
foreach mterm [[[lindex $upper 0] getMaster] getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr bank_chains
  }
}
if {$columns != 4 || [llength $lower] != 4} {
  utl::error FLW 954 "expected two rows of four banks, found [llength $upper] and [llength $lower]"
}

set by_x [lsort -integer -index 1 $pool]
set count [llength $pool]
set share_count [expr {$columns * $bank_chains}]
set shares {}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $count / $columns}]
  set last [expr {($column + 1) * $count / $columns - 1}]
  set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
  set column_count [llength $by_y]
  for {set k 0} {$k < $bank_chains} {incr k} {
    set first [expr {$k * $column_count / $bank_chains}]
    set last [expr {($k + 1) * $column_count / $bank_chains - 1}]
    lappend shares [lrange $by_y $first $last]
  }
}

# each SI from the net before it, returning the last flop's output net and the wire walked
proc stitch {block order net} {
  lassign [driver_centre $net] last_x last_y
  set wire 0
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    lassign [centre [$inst getBBox]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return [list $net $wire]
}

# Lockup latch in front of a bank's scan_in, open while clk is low. The chain crosses there between
# the top's clock tree and a bank's, whose arrivals differ, so a bit launched on a rising edge waits
# for the falling edge before it goes on.
proc lockup {block master name data bank_pin clock x y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $bank_pin disconnect
  $bank_pin connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# clk chains
set clock [[$block findBTerm clk] getNet]
set report_lines {}
set order_lines {}
for {set column 0} {$column < $columns} {incr column} {
  set upper_bank [lindex $upper $column]
  set lower_bank [lindex $lower $column]
  for {set k 0} {$k < $bank_chains} {incr k} {
    set chain [expr {$column * $bank_chains + $k}]
    set upper_in [$upper_bank findITerm "scan_in\[$k\]"]
    set upper_out [$upper_bank findITerm "scan_out\[$k\]"]
    set lower_in [$lower_bank findITerm "scan_in\[$k\]"]

    set head [$upper_in getNet]
    set order [nearest_walk [lindex $shares $chain] {*}[driver_centre $head] $follower]
    lassign [stitch $block $order $head] tail wire

    lassign [centre [[lindex $order end] getBBox]] last_x last_y
    lassign [centre [$upper_in getBBox]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lockup $block $lockup_master "scan_lockup_upper_$chain" $tail $upper_in $clock $x $y

    lassign [centre [$upper_out getBBox]] out_x out_y
    lassign [centre [$lower_in getBBox]] in_x in_y
    lockup $block $lockup_master "scan_lockup_lower_$chain" [$lower_in getNet] $lower_in $clock \
      [expr {($out_x + $in_x) / 2}] [expr {($out_y + $in_y) / 2}]

    lappend report_lines [format "%-5d %5d  %-16s %-10s %7.1f  %s  %s" $chain [llength $order] \
      "[$upper_bank getName]+[$lower_bank getName]" $k [expr {double($wire) / $dbu}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach inst $order {
      lappend order_lines "$chain [$inst getName]"
    }
    lappend order_lines "$chain scan_lockup_upper_$chain" "$chain [$upper_bank getName]/scan_in\[$k\]" \
      "$chain scan_lockup_lower_$chain" "$chain [$lower_bank getName]/scan_in\[$k\]"
  }
}

# ts_clk chain
set chain $share_count
set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
if {[llength $ts_flops] == 0} {
  utl::error FLW 956 "no scan flop is clocked by ts_clk"
}
set ts_pool {}
foreach inst $ts_flops {
  lappend ts_pool [list $inst {*}[centre [$inst getBBox]]]
}
set order [nearest_walk $ts_pool {*}[driver_centre $head] {}]
lassign [stitch $block $order $head] tail wire

# The RTL ties this scan_out low. The port leaves the tie net for the chain's last output, and the
# tie cell goes once nothing else reads it.
set port [$block findBTerm "scan_out\[$chain\]"]
set tie_net [$port getNet]
$port disconnect
$port connect $tail
set readers 0
foreach iterm [$tie_net getITerms] {
  if {![$iterm isOutputSignal]} {
    incr readers
  }
}
if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
lappend report_lines [format "%-5d %5d  %-16s %-10s %7.1f  %s  %s" $chain [llength $order] - - \
  [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
foreach inst $order {
  lappend order_lines "$chain [$inst getName]"
}

# lockup latches onto legal sites, and onto the supply nets
global_connect
detailed_placement
check_placement

# chain order, for the shift simulation and the reports
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set channel [open $report_file w]
puts $channel "chain flops  banks            bank_chain wire_um  first  last"
puts $channel [join $report_lines \n]
close $channel

set channel [open [file join $::env(REPORTS_DIR) scan_chains_order.rpt] w]
puts $channel [join $order_lines \n]
close $channel

utl::info FLW 955 "scan stitch: [llength $clk_flops] clk and [llength $ts_flops] ts_clk flops in\
  [expr {$share_count + 1}] chains, [expr {2 * $share_count}] lockup latches, see $report_file"
