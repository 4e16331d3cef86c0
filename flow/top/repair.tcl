# Repair on the routed, closed top with the parasitics that its own extraction gives for every net.
# The closure rounds read their SDC before the SPEF, and their SPEF left 79 renamed nets without
# parasitics, so their repair saw neither the last setup path nor the slew misses of run top-route-9.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_START).odb $::env(REPAIR_START).sdc
set repair_dir $::env(REPAIR_RESULTS)
file mkdir $repair_dir
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# every driven net must have its parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated [get_full_name $net]
  }
}
utl::info FLW 960 "[llength $unannotated] driven nets without parasitics"
if {[llength $unannotated] > 0} {
  utl::error FLW 961 "the extraction misses [lrange $unannotated 0 9]"
}
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_TOP)/repair_clocks.tcl
report_port_clocks

proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures $block]

# clock edits ahead of the incremental global route, which routes every net as it then stands
retap_late_branches
rehang_far_registers
delay_early_port_registers
report_port_clocks

source $::env(FLOW_TOP)/route_layers.tcl
widen_route_layers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]
repair_timing -hold -hold_margin 5 -verbose

# new nets have no parasitics of their own: estimate them from placement, then read the
# extraction again for the rest, and mend their slew
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_worst_slack -max
report_worst_slack -min
report_port_clocks
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 964 "$changed nets changed by the repair"

global_route -end_incremental -allow_congestion -congestion_iterations 5
narrow_route_layers
detailed_route -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $repair_dir/$::env(REPAIR_OUTPUT).odb
write_sdc -no_timestamp $repair_dir/$::env(REPAIR_OUTPUT).sdc
