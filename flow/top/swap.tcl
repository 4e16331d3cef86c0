# Last setup misses on the routed top are mended by Vt alone: an LVT cell on the worst path takes
# its SLVT twin, which has the same footprint and pins, so no wire changes. Run top-route-11 missed
# by 1.7 ps on u_bank4 lrd_valid into u_lrd_merge relay_data[87], through six LVT cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWAP_START).odb $::env(SWAP_START).sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set setup_target 5.0
set hold_floor [expr {min([worst min], 5.0)}]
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
    if {![string match *_ASAP7_75t_L $master] || [string match DFF* $master] || [string match SDF* $master]} {
      continue
    }
    set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
    if {$twin ne "" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    utl::warn FLW 990 "no LVT cell left on the worst path"
    break
  }
  set name [get_full_name $best]
  set master [get_property [get_lib_cells -of_objects $best] name]
  set twin [string range $master 0 end-1]SL
  replace_cell $best $twin
  if {[worst min] < $hold_floor} {
    replace_cell $best $master
    utl::warn FLW 991 "$name keeps $master, $twin would break hold"
    break
  }
  utl::info FLW 992 [format "%s: %s to %s, worst setup %.1f ps" $name $master $twin [worst max]]
  incr swapped
}
utl::info FLW 993 "$swapped cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min

write_db $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).odb
write_sdc -no_timestamp $::env(SWAP_RESULTS)/$::env(SWAP_OUTPUT).sdc
