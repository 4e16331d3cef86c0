# per-net wire figures of the routed top, from placement estimates or from the extraction
# (RC_SOURCE = estimate or spef), for rc_compare.tcl
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
if {$::env(RC_SOURCE) eq "spef"} {
  read_spef $::env(RC_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
report_worst_slack -max

# signal nets whose pins lie more than 40 um apart
set block [ord::get_db_block]
set output [open $::env(RC_OUTPUT) w]
puts $output "net\tspan_um\tslew_ps\tdelay_ps"
set skipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span < 40.0} {
    continue
  }
  set name [$net getName]
  set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set load_pins [lmap iterm $loads {get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  if {$driver_pin eq "" || "" in $load_pins} {
    incr skipped
    continue
  }
  set start [get_property $driver_pin arrival_max_rise]
  set slew 0.0
  set delay 0.0
  foreach pin $load_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ni {INF -INF} && $start ni {INF -INF}} {
      set delay [expr {max($delay, $arrival - $start)}]
    }
  }
  puts $output [format "%s\t%.1f\t%.1f\t%.1f" $name $span $slew $delay]
}
close $output
utl::info FLW 991 "$skipped nets left out, whose pins the timer does not find by name"
