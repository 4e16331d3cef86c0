# one corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The clock ports get no driving cell, because write_timing_model would add
# its delay to every arc of the model.
set clock_ports $::env(VIEW_CLOCK_PORTS)
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  global clock_ports
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    set_driving_cell_all {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

# extracted parasitics of the final database
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)

# Every data input carries the transition limit of the level's first cells (the kit's 320 ps at
# every corner), which write_timing_model leaves out, so that the level above repairs its nets
# into the block. The clock ports keep no limit here.
set data_limit 320
set handle [open $::env(VIEW_LIB)]
set text [read $handle]
close $handle
set lines {}
set pin ""
set input 0
set limited 0
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set input 0
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set input 0
  } elseif {$pin ne "" && [regexp {^\s*direction : input;} $line]} {
    set input [expr {$pin ni $clock_ports}]
  } elseif {$input && [regexp {^\s*capacitance :} $line]} {
    lappend lines "      max_transition : $data_limit;"
    set input 0
    incr limited
  }
}
if {$limited == 0} {
  error "no data input pin in $::env(VIEW_LIB)"
}
puts "data inputs given max_transition $data_limit: $limited"
set handle [open $::env(VIEW_LIB) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
