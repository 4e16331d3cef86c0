# setup repair on the placed netlist, ahead of legalisation
repair_timing_helper -setup
report_worst_slack -max
report_tns

global_connect
