# placement estimates against the extraction, net by net, by the span of the net's pins
lassign $argv estimate_file spef_file
proc table {file} {
  set handle [open $file]
  gets $handle
  set rows {}
  while {[gets $handle line] >= 0} {
    dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
  close $handle
  return $rows
}
set estimates [table $estimate_file]
set extracted [table $spef_file]

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts [format "%-12s %6s %22s %22s" span nets "slew est/ext" "delay est/ext"]
foreach {low high} {40 100 100 200 200 400 400 2000} {
  set ratios {slew {} delay {}}
  dict for {net values} $estimates {
    if {![dict exists $extracted $net]} {
      continue
    }
    lassign $values span slew delay
    lassign [dict get $extracted $net] span_spef slew_spef delay_spef
    if {$span < $low || $span >= $high} {
      continue
    }
    foreach key {slew delay} estimate [list $slew $delay] truth [list $slew_spef $delay_spef] {
      if {$truth > 0} {
        dict lappend ratios $key [expr {$estimate / $truth}]
      }
    }
  }
  set count [llength [dict get $ratios slew]]
  if {$count == 0} {
    continue
  }
  set cells {}
  foreach key {slew delay} {
    set values [dict get $ratios $key]
    lappend cells [format "%.2f (%.2f-%.2f)" [median $values] \
      [lindex [lsort -real $values] [expr {[llength $values] / 10}]] \
      [lindex [lsort -real $values] [expr {[llength $values] * 9 / 10}]]]
  }
  puts [format "%-12s %6d %22s %22s" "$low-$high um" $count {*}$cells]
}
