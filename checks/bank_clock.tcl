# The bank's constraints hold its inputs to 50 ps of hold margin from the
# top, so its registers may be clocked at most that far from the top's.
set skew_limit 50.0

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  target bank_clock_skew "no clock tree" "within $skew_limit ps of the top" 0
  return
}

# timing at SS in func mode, with the flow's libraries and bank view
set views {}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
  if {[string match *qdm_bank_*.lib $lib]} {
    lappend views $lib
  }
}
if {[llength $views] != 1} {
  error "expected one bank view among the slow libraries, found [llength $views]"
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Clocks are propagated first: estimate_parasitics leaves the nets of an
# ideal clock without wires.
set_propagated_clock [all_clocks]
set spef [file rootname $::env(CHECK_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock arrivals at SS, func, parasitics $parasitics"

# the bank's own insertion: the middle of the earliest and latest register
# in its view
set file [open [lindex $views 0]]
set text [read $file]
close $file
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> latency($side)]} {
    error "no scalar ${side}_clock_tree_path on clk in [lindex $views 0]"
  }
}
set bank_latency [expr {($latency(min) + $latency(max)) / 2.0}]

# the mean arrival at the top's own clk registers
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(qdm_bank|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "no clk registers of the top's own"
}
set top_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]

set low [expr {$top_mean - $skew_limit}]
set high [expr {$top_mean + $skew_limit}]
set worst 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set pin_arrival [get_property [get_pins u_bank$index/clk] arrival_max_rise]
  set insertion [expr {$pin_arrival + $bank_latency}]
  set worst [expr {max($worst, abs($insertion - $top_mean))}]
  target clock_u_bank$index [format "%.1f + %.1f = %.1f ps" $pin_arrival $bank_latency $insertion] \
    [format "%.1f to %.1f ps" $low $high] [expr {$insertion >= $low && $insertion <= $high}]
}
target bank_clock_skew [format "%.1f ps from the top's %.1f ps" $worst $top_mean] \
  "within $skew_limit ps of the top" [expr {$worst <= $skew_limit}]
