# global route of the placed top for congestion, and the wires that cross
# each bank column in the spine and in the two outer margins
read_db $::env(TOP_ODB)
# the flow's own guides once it has routed globally, else a route of this database
if {[info exists ::env(TOP_GUIDE)]} {
  set guide $::env(TOP_GUIDE)
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose
  set guide $::env(TOP_REPORTS)/congestion.guide
  write_guides $guide
}

set block [ord::get_db_block]
lassign [ord::get_die_area] west south east north
set spine_low $south
set spine_high $north
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    set lower_bottom [ord::dbu_to_microns [$box yMin]]
    lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    set upper_top [ord::dbu_to_microns [$box yMax]]
  }
}
set channels [list spine $spine_low $spine_high north $upper_top $north south $south $lower_bottom \
  upper $spine_high $upper_top lower $lower_bottom $spine_low]

# guides on the horizontal layers that cross a cut at the middle of each
# column, counted once a net and layer
set file [open $guide]
set crossings {}
set net ""
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni {M2 M4 M6}} {
    continue
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  foreach {channel low high} $channels {
    if {$y1 <= $low || $y0 >= $high} {
      continue
    }
    foreach x [lsort -real $columns] {
      if {$x0 <= $x && $x1 >= $x} {
        dict set crossings $channel [format %.1f $x] $layer $net 1
      }
    }
  }
}
close $file

puts [format "%-7s %8s %6s %6s %6s %6s" channel x_um M2 M4 M6 total]
foreach {channel low high} $channels {
  if {![dict exists $crossings $channel]} {
    continue
  }
  dict for {x layers} [dict get $crossings $channel] {
    set counts {}
    set total 0
    foreach layer {M2 M4 M6} {
      set count [expr {[dict exists $layers $layer] ? [dict size [dict get $layers $layer]] : 0}]
      lappend counts $count
      incr total $count
    }
    puts [format "%-7s %8s %6d %6d %6d %6d" $channel $x {*}$counts $total]
  }
}
