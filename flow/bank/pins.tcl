# Every signal pin is on the south edge, which faces the spine, on M5. From west to east: the
# commands, which arrive along the spine from the steer; the reconciler's notices and fixes;
# reset, scan and the clock at the middle; link reads and their responses; link writes; and the
# dequeue responses, which leave east along the spine.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# the flow sources this file inside a procedure, so the procedures below find the width globally
set ::die_width [expr {double([$die dx]) / $dbu}]

proc ports {block patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# spread the pins evenly over [start, end] um, each on its own M5 track
proc spread {names start end} {
  set count [llength $names]
  set step [expr {double($end - $start) / $count}]
  set x [expr {$start + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# pin groups, from west to east in per cent of the width
proc at {percent} {
  return [expr {$::die_width * $percent / 100.0}]
}
set middle [at 50]

spread [ports $block {cmd_valid cmd_op* cmd_lane* cmd_index* cmd_cell* slot_grant slot_req ready tick}] \
  [at 2] [at 14]
spread [ports $block {notice_grant notice_waiting notice_valid notice_index* notice_head* notice_tail* \
  notice_length* notice_nonempty notice_bad fix_valid fix_index* fix_count* fix_fail}] [at 15] [at 44]
spread [ports $block {rst_n scan_en scan_in*}] [expr {$middle - 3}] [expr {$middle - 0.5}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192} -force_to_die_boundary
spread [ports $block {scan_out*}] [expr {$middle + 0.5}] [expr {$middle + 3}]
spread [ports $block {lrsp_valid* lrsp_entry* lrsp_next* lrd_valid lrd_lane* lrd_entry* lrd_addr*}] [at 56] [at 85]
spread [ports $block {lwr_*}] [at 86] [at 93.5]
spread [ports $block {rsp_*}] [at 94] [at 98]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "pins left unplaced: $unplaced"
}
