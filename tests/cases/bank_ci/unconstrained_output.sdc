# bad input for the bank's CI flow check: every output is left without a delay
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 700 [all_inputs -no_clocks]
