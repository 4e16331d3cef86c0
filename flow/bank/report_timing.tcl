# Setup and hold at SS on the placed bank, from placement parasitics, with the committed func
# constraints as sign-off reads them (scan_en held low).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_REPORT_DB)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(BANK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# one line a path for the worst endpoints of each kind: slack, levels of logic, start and end
# (ports have no hierarchy separator in their names)
set kinds {inputs internal outputs}
foreach kind $kinds {
  set lines($kind) {}
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string first / $start] < 0} {
    set kind inputs
  } elseif {[string first / $end] < 0} {
    set kind outputs
  } else {
    set kind internal
  }
  if {[llength $lines($kind)] >= 15} {
    continue
  }
  set levels 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  lappend lines($kind) [format "%8.1f %3d %s -> %s" [get_property $path_end slack] $levels $start $end]
}
set summary $::env(REPORTS_DIR)/place_worst_paths.txt
set out [open $summary w]
foreach kind $kinds {
  puts $out $kind
  puts $out [join $lines($kind) \n]
}
close $out

# the worst internal path in full
set worst_internal [lindex [split [lindex $lines(internal) 0] " "] end]
if {$worst_internal ne ""} {
  report_checks -path_delay max -to [get_pins $worst_internal] \
    -fields {fanout capacitance slew input_pins} -digits 1 >> $report
}

puts "wrote $report and $summary"
