# Last setup misses of the revision, on its own extraction. The edit sizes its wire drivers on
# placement estimates, and routed, lwr_valid[3] missed output setup by 12.6 ps at SS (run
# relayout-19). A cell on the worst path takes its SLVT twin, which has the same footprint and
# pins, so no wire changes, unless hold then falls below its floor.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_route.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set setup_target 5.0
set hold_floor [expr {min([worst min], 2.0)}]
set swapped 0
while {[worst max] < $setup_target && $swapped < 20} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set best ""
  set best_delay 0.0
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
      continue
    }
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF)} $master]} {
      continue
    }
    if {[get_lib_cells -quiet */[string range $master 0 end-1]SL] ne "" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1019 "no LVT cell left on the worst path"
    break
  }
  set name [get_full_name $best]
  set master [get_property [get_lib_cells -of_objects $best] name]
  set twin [string range $master 0 end-1]SL
  replace_cell $best $twin
  if {[worst min] < $hold_floor} {
    replace_cell $best $master
    utl::warn FLW 1020 "$name keeps $master, $twin would break hold"
    break
  }
  utl::info FLW 1021 [format "%s: %s to %s, worst setup %.1f ps" $name $master $twin [worst max]]
  incr swapped
}
utl::info FLW 1022 "$swapped cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
