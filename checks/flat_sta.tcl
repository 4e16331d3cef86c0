set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set dir $::env(FLAT_DIR)
set root [file normalize [file dirname [info script]]/..]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set failures 0
set summary {}

proc result {name measured limit passed} {
  global failures summary
  if {!$passed} {
    incr failures
  }
  set line [format "%-18s %-58s %-11s %s" $name $measured $limit [expr {$passed ? "PASS" : "FAIL"}]]
  puts $line
  lappend summary $line
}

# libraries of the corner: every Vt, and the SRAM's typical view
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob $library/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*]]
  foreach lib $libs {
    read_liberty $lib
  }
}
read_liberty $library/fakeregfile_128x64.lib

# both levels, linked flat: every cell must resolve
read_verilog $dir/qdm_top.v
read_verilog $dir/qdm_bank.v
link_design -no_black_boxes qdm_top

# parasitics: the top's own, and the bank's under each instance
# Each file is read once: in this OpenSTA a second read before timing adds to
# the first, which doubled the wire load (-85 ps against +43 ps at SS).
proc spef {level} {
  global dir corner
  set name $dir/${level}_[dict get {SS slow FF fast} $corner].spef
  if {![file exists $name]} {
    set name $dir/$level.spef
  }
  return $name
}
read_spef [spef qdm_top]
foreach bank $banks {
  read_spef -path $bank [spef qdm_bank]
}

# A built tree is timed propagated, and the port budgets then count from the
# register nearest the mean arrival, as in sign-off.
set top_tree [llength [get_cells -quiet clkbuf_*]]
set bank_tree [llength [get_cells -quiet u_bank0/clkbuf_*]]
if {$top_tree && $bank_tree} {
  set ::clock_tree_built 1
  set clocks "propagated"
} else {
  set clocks "ideal (clock tree: top [expr {$top_tree ? {built} : {none}}], bank [expr {$bank_tree ? {built} : {none}}])"
}
# the top's sign-off constraints, whose func file sources the flow's from the project's root
cd $root
read_sdc [expr {$mode eq "func" ? "constraints/qdm_top.base.func.sdc" : "constraints/qdm_top.$mode.sdc"}]

# The SRAM has a typical view only, so its delays take twice the margin, as in
# the bank's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# for a test, a script that spoils the timing first
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  puts "spoiling the timing with $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}

set provenance {}
foreach level {qdm_top qdm_bank} {
  set file [open $dir/$level.parasitics]
  lappend provenance "$level [string trim [read $file]]"
  close $file
}
puts "flat timing of qdm_top with eight qdm_bank, mode $mode, corner $corner"
puts "parasitics: [join $provenance {; }]"
puts "clocks: $clocks"

# Port budgets count from the register nearest the mean clock arrival. Flat, that mean takes in
# every bank register, where the top's sign-off sees the top's registers and the banks' clock pins.
if {$clocks eq "propagated"} {
  set arrival [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
  set top_sum 0.0
  set top_count 0
  set bank_sum 0.0
  set bank_count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set time [get_property $pin $arrival]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      continue
    }
    if {[string match u_bank* [get_full_name $pin]]} {
      set bank_sum [expr {$bank_sum + $time}]
      incr bank_count
    } else {
      set top_sum [expr {$top_sum + $time}]
      incr top_count
    }
  }
  set means {}
  foreach {sum count level} [list $top_sum $top_count top $bank_sum $bank_count bank] {
    lappend means [expr {$count ? [format "%.1f ps over %d %s registers" [expr {$sum / $count}] $count $level] : "no timed $level register"}]
  }
  set reference [lindex [at_mean_arrival clk] end]
  puts [format "port reference: %s at %.1f ps; mean clock arrival %s" \
    [get_full_name $reference] [get_property $reference $arrival] [join $means ", "]]
}

# inter-level paths: into the banks and out of them
set bank_pins [lmap bank $banks {expr {"$bank/*"}}]
set bank_inputs {}
foreach pin [get_pins -filter "direction == input" $bank_pins] {
  if {[get_property $pin name] ne "clk"} {
    lappend bank_inputs $pin
  }
}
set bank_outputs [get_pins -filter "direction == output" $bank_pins]
set groups [list \
  all {} \
  top_to_bank [list -through $bank_inputs] \
  bank_to_top [list -through $bank_outputs]]

foreach {group through} $groups {
  foreach {check delay} {setup max hold min} {
    puts "\n== $group $check, $mode $corner"
    flush stdout
    # a later report frees the path ends that this one found
    set ends [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      result "${group}_$check" "no constrained path" "slack >= 0" 0
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    result "${group}_$check" [format "%.1f ps at %s" $slack $endpoint] "slack >= 0" [expr {$slack >= 0}]
    report_checks -path_delay $delay {*}$through -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay $delay {*}$through -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1
  }
}

# Slew at the banks' first cells. The views carry the cells' limit on their data pins, but they
# judge it at the bank's pin, ahead of the bank's own wire to its first cell. Before the views
# had the limit, nets into the banks reached 1.27 ns at SS (run top-route-13).
set slew_limit 320.0
set worst_slew 0.0
set worst_load ""
set slow_loads 0
foreach pin $bank_inputs {
  set net [get_nets -quiet [get_full_name $pin]]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {![string match u_bank* $name]} {
      continue
    }
    set slew [get_property $load slew_max]
    if {$slew > $slew_limit} {
      incr slow_loads
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_load $name
    }
  }
}
if {$worst_load eq ""} {
  result bank_input_slew "no cell behind a bank input" "<= $slew_limit ps" 0
} else {
  result bank_input_slew [format "%.1f ps at %s, %d over" $worst_slew $worst_load $slow_loads] \
    "<= $slew_limit ps" [expr {$slow_loads == 0}]
}

puts "\n== summary, $mode $corner"
puts [join $summary \n]
if {$failures} {
  puts "flat timing $mode $corner: $failures failed"
  exit 1
}
puts "flat timing $mode $corner: pass"
