# parasitics of the first closure round's routing, for the second round
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSURE_START).odb $::env(CLOSURE_START).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOSURE_RESULTS)/$::env(CLOSURE_OUTPUT).spef
