# parasitics of the first ECO round's routing, for the second round
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/$::env(ECO_OUTPUT).spef
