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
