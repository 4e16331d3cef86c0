source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# scan shift is on throughout this mode
set_case_analysis 1 [get_ports scan_en]
# the reset synchronisers are bypassed throughout this mode
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port at 20% of the period
set core [at_mean_arrival clk]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set inputs [concat [get_ports -filter "direction == input" {enq_* deq_* lrd_rsp_*}] $clk_scan_in]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [concat [get_ports {enq_ready deq_ready rsp_* lwr_* lrd_req_* cadj_*}] $clk_scan_out]
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# chain 16 shifts the timestamp flop on ts_clk, so its ports count from that clock
set timestamp [at_mean_arrival ts_clk]
set_input_delay {*}$timestamp -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$timestamp -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$timestamp -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$timestamp -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ts_clk] 0 [get_ports ts_rst_n]
# rst_n is asynchronous and in this mode reaches the flops and the masked
# ready and valid outputs through the test bypass, so it is only bounded. The
# bound leaves a path to an output the 60% of the period between the input's
# and the output's 20%, as for any port-to-port path in this mode.
set_max_delay 8000 -ignore_clock_latency -from [get_ports rst_n]
# a reset pulse is held far longer than any skew, so hold has no meaning
set_false_path -hold -from [get_ports rst_n]
# ts_rst_n also reaches its flops through the test bypass in this mode, so it
# gets the same bound as rst_n
set_max_delay 8000 -ignore_clock_latency -from [get_ports ts_rst_n]
# its pulse is likewise held far longer than any skew
set_false_path -hold -from [get_ports ts_rst_n]

# timestamp tick
# The two clocks stay asynchronous in scan shift. Only the tick crosses,
# through a two-flop synchroniser, bounded here by one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk]
# the synchroniser takes the tick at any phase, so hold has no meaning here
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
