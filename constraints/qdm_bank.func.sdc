create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is held low in this mode. The flow reads this file with FLOW_SCAN_EN_FREE set and keeps
# scan_en timed, so that shift paths take part in repair.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top launches every input from a register and the bank captures it in a register at its pin.
# The plan gives the top's register and spine wire 540 ps at SS, and the top keeps a further 160 ps
# for its repeaters and skew, so the bank needs only its own pin-to-register path in the rest.

# commands from the steer
set_input_delay {*}$outside -max 700 [get_ports {cmd_* slot_grant}]
set_input_delay {*}$outside -min 50 [get_ports {cmd_* slot_grant}]

# link-read responses from the top's port registers
set_input_delay {*}$outside -max 700 [get_ports lrsp_*]
set_input_delay {*}$outside -min 50 [get_ports lrsp_*]

# reconciler
set_input_delay {*}$outside -max 700 [get_ports {notice_grant fix_*}]
set_input_delay {*}$outside -min 50 [get_ports {notice_grant fix_*}]

# timebase tick and the registered reset
set_input_delay {*}$outside -max 700 [get_ports {tick rst_n}]
set_input_delay {*}$outside -min 50 [get_ports {tick rst_n}]

# scan
set_input_delay {*}$outside -max 700 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 50 [get_ports {scan_en scan_in*}]

# Every output leaves a bank output register and is captured by a top relay register. The relay's
# lane merge and the wire to it take 540 ps at SS as on the inputs, plus 160 ps kept for the top.
# The minimum of 0 leaves the relay's hold time to the top's wire.

# slot requests and ready to the steer
set_output_delay {*}$outside -max 700 [get_ports {ready slot_req}]
set_output_delay {*}$outside -min 0 [get_ports {ready slot_req}]

# dequeue and configuration responses
set_output_delay {*}$outside -max 700 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# link writes and link reads
set_output_delay {*}$outside -max 700 [get_ports {lwr_* lrd_*}]
set_output_delay {*}$outside -min 0 [get_ports {lwr_* lrd_*}]

# notices to the reconciler
set_output_delay {*}$outside -max 700 [get_ports {notice_waiting notice_valid notice_index* notice_head* notice_tail* notice_length* notice_nonempty notice_bad}]
set_output_delay {*}$outside -min 0 [get_ports {notice_waiting notice_valid notice_index* notice_head* notice_tail* notice_length* notice_nonempty notice_bad}]

# scan
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
