# The banks' data inputs carry no transition limit in their views, so neither the flow nor
# sign-off judged the top's nets into them. Run top-route-12 had 525 bank inputs over 320 ps at SS
# on 217 nets, up to 1.27 ns at u_bank7 cmd_index[8], whose BUFx5 sat at the west edge 370 um
# from the pin. Here the design takes the kit's 320 ps as its limit, and repair_design buffers
# those nets on placement estimates. Every other pin has its library limit, which the closure's
# last repair met on the same estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(INPUTS_START).odb $::env(INPUTS_START).sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUTS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

set slew_limit 320.0
proc bank_input_slews {limit} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -filter "direction == input" u_bank*/*] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $over $worst $worst_pin]
}
lassign [bank_input_slews $slew_limit] over worst worst_pin
utl::info FLW 1021 [format "extraction: %d bank inputs over %.0f ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]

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

proc instance_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

remove_fillers
set before [net_signatures $block]
set cells_before [instance_states $block]
source $::env(FLOW_TOP)/route_layers.tcl
widen_route_layers
global_route -start_incremental

# The limit is set here and not in the SDC, whose change would rebuild the top from synthesis.
# Its views should carry it on every data pin at the next rebuild.
set_max_transition $slew_limit [current_design]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
lassign [bank_input_slews $slew_limit] over worst worst_pin
utl::info FLW 1022 [format "estimates: %d bank inputs over %.0f ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]
repair_design -slew_margin 20 -verbose
lassign [bank_input_slews $slew_limit] over worst worst_pin
utl::info FLW 1023 [format "estimates after repair: %d bank inputs over %.0f ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]

# unchanged cells hold their places while the new buffers are legalised
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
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
utl::info FLW 1024 "$added cells added, $changed nets changed by the bank input repair"

global_route -end_incremental -allow_congestion -congestion_iterations 5
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1
lassign [bank_input_slews $slew_limit] over worst worst_pin
utl::info FLW 1025 [format "global route: %d bank inputs over %.0f ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]
if {[info exists ::env(INPUTS_GLOBAL_ONLY)] && $::env(INPUTS_GLOBAL_ONLY)} {
  exit
}

narrow_route_layers
detailed_route -output_drc $::env(REPORTS_DIR)/inputs_route_drc.rpt -verbose 1
utl::info FLW 1026 "[detailed_route_num_drvs] routing violations after the detailed route"

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::warn FLW 1027 "[llength $open] nets without wires after routing: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(INPUTS_RESULTS)/$::env(INPUTS_OUTPUT).odb
write_sdc -no_timestamp $::env(INPUTS_RESULTS)/$::env(INPUTS_OUTPUT).sdc
