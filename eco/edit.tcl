# routed base, its extracted wires and the revision's constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# A master is known by its outline and its pins and obstructions on metal and
# cut layers, so that a swap between threshold flavors, which differ only in
# the implant, leaves its nets' wires.
proc layer_name {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return via
  }
  return [expr {[$layer getType] in {ROUTING CUT} ? [$layer getName] : ""}]
}

proc master_shape {master} {
  global master_shapes
  set name [$master getName]
  if {![info exists master_shapes($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
      lappend shapes [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[layer_name $box] ne ""} {
            lappend shapes [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[layer_name $box] ne ""} {
        lappend shapes [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set master_shapes($name) [join $shapes]
  }
  return $master_shapes($name)
}

# pins and places of every signal net, and the master and place of every
# instance, to find what the revision changes
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] {[master_shape [$inst getMaster]]} [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [master_shape [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc instance_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}

remove_fillers
set nets_before [net_signatures $block]
set cells_before [instance_states $block]
global_route -start_incremental

# The revision's own paths start at the west command inputs and end at the
# dequeue responses and the link-write pins. Repair runs only when one of
# them fails on the base's extracted wires, so that the base's other paths
# stay as they were signed off.
proc revision_slack {delay} {
  set worst 1e30
  foreach selection [list [list -from [get_ports -filter "direction == input" {enq_* deq_*}]] \
      [list -to [get_ports {rsp_* lwr_*}]]] {
    foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set setup [revision_slack max]
set hold [revision_slack min]
utl::info FLW 915 "revision paths: setup slack $setup ps, hold slack $hold ps"

# Buffer removal is left out: on run top-route-9's base it crashed the
# resizer (segmentation fault in UnbufferMove). The route after the edit lost
# 7.4 ps on that base (+1.25 ps repaired, -6.1 ps signed off), so the edit
# repairs to a 15 ps margin.
if {$setup < 15} {
  repair_timing -setup -setup_margin 15 -skip_buffer_removal -verbose
}
if {$hold < 0} {
  repair_timing -hold -verbose
}

# link-write pins, and a port buffer below each one at its new place
source $::env(ECO_HOME)/pins.tcl

set added 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lwr_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set old [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] || ![string match BUF* [[$old getMaster] getName]]} {
    utl::error FLW 911 "$name is not driven by a port buffer alone"
  }

  # The base's buffer stays beside the egress register and drives the wire
  # to the new buffer, which takes the port net.
  set plain [string map {[ _ ] {}} $name]
  set master [$old getMaster]
  set buffer [odb::dbInst_create $block $master eco_port_buffer_$plain]
  set wire [odb::dbNet_create $block eco_link_write_$plain]
  set output [$old findITerm Y]
  $output disconnect
  $output connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $net

  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $name $old $buffer
  incr added
}
utl::info FLW 912 "$added link-write port buffers added"
global_connect

# The base's closure ends with the same repair on placement estimates, so
# only the revision's new wires can need it here.
estimate_parasitics -placement
repair_design -verbose

# The base's port buffer of a link-write pin was sized for the stub to the
# east edge, and now drives the wire to the north edge (24.6 fF at
# lwr_valid[1] on run top-route-14's base, where the pin missed output setup
# by 19.0 ps at SS in the revision's first sign-off). repair_design leaves it,
# since its slew is within the limit. The base's cells keep their places
# ([frozen] placement), so the base's buffer is not resized, which would move
# it. Where a pin misses the margin on placement estimates, a new buffer beside
# the base's one takes over the wire, and this driver and then the port buffer
# are each timed with every size below and keep the one that gives the pin the
# best setup slack.
proc port_setup {port} {
  set worst 1e30
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set drivers {}
foreach {name old buffer} $port_buffers {
  if {[port_setup $name] >= 15} {
    continue
  }
  set plain [string map {[ _ ] {}} $name]
  set driver [odb::dbInst_create $block [$old getMaster] eco_wire_driver_$plain]
  set stub [odb::dbNet_create $block eco_link_stub_$plain]
  set output [$old findITerm Y]
  set wire [$output getNet]
  $output disconnect
  $output connect $stub
  [$driver findITerm A] connect $stub
  [$driver findITerm Y] connect $wire
  $driver setLocation {*}[$old getLocation]
  $driver setPlacementStatus PLACED
  lappend drivers $name $driver $buffer
}
if {[llength $drivers] > 0} {
  global_connect
  estimate_parasitics -placement
}

set port_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
foreach {name driver buffer} $drivers {
  set before [port_setup $name]
  foreach inst [list $driver $buffer] {
    set best [[$inst getMaster] getName]
    set best_slack [port_setup $name]
    foreach master $port_sizes {
      replace_cell [$inst getName] $master
      set slack [port_setup $name]
      if {$slack > $best_slack + 0.5} {
        set best $master
        set best_slack $slack
      }
    }
    replace_cell [$inst getName] $best
  }
  utl::info FLW 917 "$name: driver [[$driver getMaster] getName], port buffer [[$buffer getMaster] getName], setup slack $before to [port_setup $name] ps"
}
utl::info FLW 918 "[expr {[llength $drivers] / 3}] link-write pins were given a wire driver"

# only new, moved and resized cells are legalised, a flavor swap aside
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lrange [dict get $cells_before $name] 1 end] eq [lrange [instance_state $inst] 1 end]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst $status
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

utl::info FLW 916 "revision paths on placement estimates: setup slack [revision_slack max] ps, hold slack [revision_slack min] ps"

# changed cells against the base
set cells_after [instance_states $block]
set added_cells 0
set moved_cells 0
set resized_cells 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added_cells
  } elseif {[lrange [dict get $cells_before $name] 2 end] ne [lrange $state 2 end]} {
    incr moved_cells
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized_cells
  }
}
set removed_cells [expr {[dict size $cells_before] - ([dict size $cells_after] - $added_cells)}]
utl::info FLW 913 "cells: $added_cells added, $moved_cells moved, $resized_cells resized, $removed_cells removed of [dict size $cells_before]"

# wires of changed nets go, so that the router connects them again
set changed_nets {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed_nets $name
  }
}
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $results/eco_nets.txt w]
puts $channel [join $changed_nets "\n"]
close $channel
utl::info FLW 914 "[llength $changed_nets] nets changed by the revision"

global_route -end_incremental -allow_congestion -congestion_iterations 5
write_db $results/eco_edit.odb
write_sdc -no_timestamp $results/eco_edit.sdc
