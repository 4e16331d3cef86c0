# The base revision's own port budgets. The flow's constraints carry the ECO revision's tighter
# west input and response budgets as a flow margin, and the base is signed off and handed over
# at the specification's 470 ps.
source constraints/qdm_top.func.sdc

set_input_delay {*}$core -max 470 $west_inputs
set_output_delay {*}$core -max 470 $responses
