# bad input for the bank's CI flow check: a delay on a port the bank does not have
source constraints/qdm_bank.func.sdc
set_input_delay -clock clk -max 700 [get_ports cmd_opcode]
