# Pin groups of a pin table, by edge: a bus and its bits form one group.
# Usage: tclsh pin_groups.tcl LEVEL.pins.csv
set handle [open [lindex $argv 0]]
gets $handle header
if {$header ne "pin,direction,edge,layer,x_um,y_um,width_um,height_um"} {
  error "not a pin table: $header"
}

set groups {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] pin direction edge layer x y
  regsub {\[[0-9]+\]$} $pin {} name
  set along [expr {$edge in {west east} ? $y : $x}]
  set key [list $edge $name]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create direction $direction layers {} count 0 low $along high $along]
  }
  dict with groups $key {
    incr count
    if {$layer ni $layers} {
      lappend layers $layer
    }
    set low [expr {min($low, $along)}]
    set high [expr {max($high, $along)}]
  }
}
close $handle

# each edge's groups from the low end of the edge
foreach edge {west north east south} {
  set rows {}
  dict for {key group} $groups {
    if {[lindex $key 0] eq $edge} {
      lappend rows [list [dict get $group low] [lindex $key 1] $group]
    }
  }
  if {![llength $rows]} {
    continue
  }
  puts "$edge edge"
  foreach row [lsort -real -index 0 $rows] {
    lassign $row low name group
    puts [format "  %-16s %-6s %4d  %-6s %8.3f to %8.3f um" $name [dict get $group direction] \
      [dict get $group count] [join [lsort [dict get $group layers]] /] $low [dict get $group high]]
  }
}
