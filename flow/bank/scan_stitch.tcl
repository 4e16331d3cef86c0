set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_count 4

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 931 "[$inst getName] ($master) samples on the falling edge and cannot join a chain"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  lappend flops [list $inst {*}[centre [$inst getBBox]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 932 "only $flop_count scan flops found"
}

# rows in turn, each row taken in the opposite direction from the one before
proc snake {flops row_height north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list [expr {$y / $row_height}] $x $inst]
  }
  set direction [expr {$north ? "-increasing" : "-decreasing"}]
  set rows [lsort -integer -index 0 $direction [lsort -integer -index 1 $keyed]]

  set order {}
  set current {}
  set reverse 0
  set previous {}
  foreach entry $rows {
    lassign $entry row x inst
    if {$row ne $previous && [llength $current]} {
      lappend order {*}[expr {$reverse ? [lreverse $current] : $current}]
      set current {}
      set reverse [expr {!$reverse}]
    }
    lappend current $inst
    set previous $row
  }
  lappend order {*}[expr {$reverse ? [lreverse $current] : $current}]
  return $order
}

proc pin_centre {bterm} {
  return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

# Every chain takes a vertical stripe of equal flop count, west to east in chain order. It runs north
# through the half of its stripe nearer the scan pins and back south through the other half, so that
# both ends lie on the south edge where the pins are.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$middle - 1}]]
  set east [lrange $stripe $middle end]

  set pin_x [lindex [pin_centre [$block findBTerm "scan_in\[$chain\]"]] 0]
  set west_x [lindex $west end 1]
  set east_x [lindex $east 0 1]
  if {abs($east_x - $pin_x) < abs($west_x - $pin_x)} {
    set outward $east
    set homeward $west
  } else {
    set outward $west
    set homeward $east
  }
  lappend chains [concat [snake $outward $row_height 1] [snake $homeward $row_height 0]]
}

# stitch scan_in, each SI from the flop before it, the last QN to scan_out
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [pin_centre [$block findBTerm "scan_in\[$chain\]"]] last_x last_y
  set wire 0
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }

    lassign [centre [$inst getBBox]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # The RTL ties scan_out low, which synthesis leaves as a tie cell on the port net. The cell and
  # its net go, and the port joins the last flop's output net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  foreach iterm [$tie_net getITerms] {
    set cell [$iterm getInst]
    if {![string match TIELO* [[$cell getMaster] getName]]} {
      utl::error FLW 933 "scan_out\[$chain\] is driven by [$cell getName], not by a tie cell"
    }
    odb::dbInst_destroy $cell
  }
  $port disconnect
  odb::dbNet_destroy $tie_net
  $port connect $previous
  lassign [pin_centre $port] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  lappend report_lines [format "%-5d %6d %9.1f  %s  %s" $chain [llength $order] \
    [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# chain order, for the shift simulation and the reports
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set channel [open $report_file w]
puts $channel "chain length wire_um  first  last"
puts $channel [join $report_lines \n]
close $channel

set order_file [file join $::env(REPORTS_DIR) scan_chains_order.rpt]
set channel [open $order_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    puts $channel "$chain [$inst getName]"
  }
}
close $channel

utl::info FLW 934 "scan stitch: $flop_count flops in $chain_count chains, see $report_file"
