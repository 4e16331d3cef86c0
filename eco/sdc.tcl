# The revision's constraints are the base's with new -max budgets on the port
# groups named on the command line, for example west_inputs=612. Each group
# must have exactly one such statement in the base, or nothing is written.
lassign $argv source target
set budgets [lrange $argv 2 end]

set file [open $source]
set lines [split [read -nonewline $file] "\n"]
close $file

set changes {}
foreach budget $budgets {
  if {![regexp {^(\w+)=([0-9.]+)$} $budget -> group delay]} {
    error "budget $budget is not GROUP=DELAY"
  }
  set found {}
  set index 0
  foreach line $lines {
    if {[regexp "^set_(input|output)_delay .*-max \[0-9.\]+ \\\$$group\$" $line]} {
      lappend found $index
    }
    incr index
  }
  if {[llength $found] != 1} {
    error "$source: [llength $found] -max delays on \$$group, expected one"
  }
  dict set changes [lindex $found 0] $delay
}

# The base's notes inside a changed paragraph speak of the base's budgets, so
# only the paragraph's first comment, its label, is kept.
set dropped {}
dict for {index delay} $changes {
  set start $index
  while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
    incr start -1
  }
  for {set line [expr {$start + 1}]} {$line < $index} {incr line} {
    if {[string match "#*" [lindex $lines $line]]} {
      dict set dropped $line 1
    }
  }
}

set output [list "# ECO revision of $source, written by eco/sdc.tcl" ""]
set index 0
foreach line $lines {
  if {[dict exists $dropped $index]} {
    incr index
    continue
  }
  if {[dict exists $changes $index]} {
    set delay [dict get $changes $index]
    lappend output "# the ECO revision's budget, $delay ps"
    regsub -- {-max [0-9.]+ } $line "-max $delay " line
  }
  lappend output $line
  incr index
}

file mkdir [file dirname $target]
set file [open $target.tmp w]
puts $file [join $output "\n"]
close $file
file rename -force $target.tmp $target
puts "$target: [dict size $changes] budgets changed"
