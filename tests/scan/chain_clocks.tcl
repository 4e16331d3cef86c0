set root [file normalize [file dirname [info script]]/../..]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc result {name measured passed} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-24s %-70s %s" $name $measured [expr {$passed ? "PASS" : "FAIL"}]]
}

# the kit at SS, and the bank by its view
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $library/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
read_liberty $::env(SCAN_BANK_LIB)
read_verilog $::env(SCAN_NETLIST)
link_design -no_black_boxes qdm_top
cd $root
read_sdc $::env(SCAN_SDC)
puts "chain clocks of $::env(SCAN_NETLIST) in $::env(SCAN_SDC), clocks ideal"

proc describe {end} {
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  return [list [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
    [expr {[$end is_path_delay] ? "max_delay" : "clocked"}]]
}

# Chain 16 shifts on ts_clk, so each path through its ports is launched and captured by ts_clk,
# with a hold check, and none falls under the tick's exception.
foreach {side port} {from scan_in[16] to scan_out[16]} {
  foreach delay {max min} {
    set ends [find_timing_paths -$side [get_ports $port] -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      result "$port $delay" "no constrained path" 0
      continue
    }
    foreach end $ends {
      lassign [describe $end] start_clock end_clock kind
      if {$side eq "from"} {
        set other "to [get_full_name [get_property $end endpoint]]"
      } else {
        set other "from [get_full_name [get_property $end startpoint]]"
      }
      result "$port $delay" "$start_clock to $end_clock, $kind, $other" \
        [expr {$start_clock eq "ts_clk" && $end_clock eq "ts_clk" && $kind eq "clocked"}]
    }
  }
}

# the tick is the only crossing between the clocks
set ends [find_timing_paths -from [get_clocks ts_clk] -to [get_clocks clk] -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  result "ts_clk to clk" "no path" 0
}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  result "ts_clk to clk" "[lindex [describe $end] 2] to $endpoint" [string match *u_phase_sync*first* $endpoint]
}
set ends [find_timing_paths -from [get_clocks clk] -to [get_clocks ts_clk] -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1]
foreach end $ends {
  result "clk to ts_clk" "[get_full_name [get_property $end startpoint]] to\
    [get_full_name [get_property $end endpoint]]" 0
}
if {[llength $ends] == 0} {
  result "clk to ts_clk" "no path" 1
}

if {$failures} {
  puts "chain clocks: $failures failed"
  exit 1
}
puts "chain clocks: pass"
