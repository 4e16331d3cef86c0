# bad input for flat timing: the steer's registers clocked 600 ps late, so
# the commands across the spine miss setup in the banks
set pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_steer/* [get_full_name $pin]]} {
    lappend pins $pin
  }
}
set_clock_latency 600 $pins
puts "clock latency of 600 ps on [llength $pins] steer registers"
