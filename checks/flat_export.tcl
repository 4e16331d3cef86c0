source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(FLAT_DIR)
file mkdir $out
file delete {*}[glob -nocomplain $out/$name.* $out/${name}_*.spef]

# as the flow writes 6_final.v: without taps, fill and other cells that
# have no timing model
write_verilog -remove_cells [find_physical_only_masters] $out/$name.v

# the flow's extraction once routed, else wires estimated from placement,
# which gives a file a corner where the flow has several
set spef [file rootname $::env(CHECK_DB)].spef
if {[file exists $spef]} {
  file copy -force $spef $out/$name.spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement -spef_file $out/$name.spef
  set parasitics "estimated from placement ([file tail $::env(CHECK_DB)])"
}
set file [open $out/$name.parasitics w]
puts $file $parasitics
close $file
puts "$name: netlist and parasitics $parasitics in $out"
