source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ts_clk -period 3200 [get_ports ts_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Both are held low in this mode. The flow reads this file with
# FLOW_SCAN_EN_FREE set and leaves scan_en free, so that the shift paths take
# part in repair. test_mode stays held there too, because its reset bypass
# would otherwise time rst_n across the die to every masked output at the
# functional period.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}
# the reset synchroniser bypass is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# west commands and ready
# The flow carries the ECO's 612 ps on these inputs, tighter than the
# specification's 470 ps, so that the base closes with the ECO's budget.
set west_inputs [get_ports -filter "direction == input" {enq_* deq_*}]
set_input_delay {*}$core -max 612 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set ready_outputs [get_ports {enq_ready deq_ready}]
set_output_delay {*}$core -max 470 $ready_outputs
set_output_delay {*}$core -min 0 $ready_outputs

# dequeue responses
# the ECO's 588 ps is carried here in the same way
set responses [get_ports {rsp_*}]
set_output_delay {*}$core -max 588 $responses
set_output_delay {*}$core -min 0 $responses

# link writes, link reads and credit adjustments
set east_outputs [get_ports {lwr_* lrd_req_* cadj_*}]
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# link-read responses
set link_inputs [get_ports {lrd_rsp_*}]
set_input_delay {*}$core -max 530 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# scan chains, idle in this mode, at 20% of the period as in scan shift
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 235 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 235 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
# chain 16 shifts the ts_clk flops, so its ports count from that clock, at 20% of its period
set timestamp [at_mean_arrival ts_clk]
set_input_delay {*}$timestamp -max 640 [get_ports {scan_in[16]}]
set_input_delay {*}$timestamp -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$timestamp -max 640 [get_ports {scan_out[16]}]
set_output_delay {*}$timestamp -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ts_clk] 0 [get_ports ts_rst_n]
# rst_n is asynchronous and released through its synchroniser, so it is only
# bounded: one clk period to the synchroniser and the flops behind the bypass
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# the synchroniser absorbs any phase of the release, so hold has no meaning
set_false_path -hold -from [get_ports rst_n]
# ts_rst_n likewise, bounded by one ts_clk period
set_max_delay 3200 -ignore_clock_latency -from [get_ports ts_rst_n]
# as for rst_n, the synchroniser absorbs any phase of the release
set_false_path -hold -from [get_ports ts_rst_n]

# timestamp tick
# Only the tick crosses from ts_clk to clk, through a two-flop synchroniser.
# A level lasts 2.7 clk periods, so a bound of one clk period keeps every tick
# seen once.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk]
# the synchroniser takes the tick at any phase, so hold has no meaning here
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
