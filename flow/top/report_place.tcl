# placed timing at SS with the bank views, and the worst path of each kind
read_db $::env(TOP_ODB)
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set banks [get_cells -filter "ref_name == qdm_bank" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set registers [delete_from_list [all_registers] $banks]

proc worst {title args} {
  puts "\n== $title"
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args
}
worst "top's own logic" -from $registers -to $registers
worst "steer across the spine into the banks" -to [get_pins -of_objects $banks -filter "name =~ cmd_*"]
worst "into the banks" -to $bank_inputs
worst "out of the banks" -from $banks
worst "from input ports" -from [all_inputs]
worst "to output ports" -to [all_outputs]
worst "tick crossing from ts_clk" -from [get_clocks ts_clk] -to [get_clocks clk]

