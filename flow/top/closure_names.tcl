# Nets that share an instance's name are renamed. The crossing script named each new net after
# its buffer, and a Verilog reader then took the wire for the instance and a SPEF reader left 79
# such nets without parasitics (run top-route-9, first sign-off).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSURE_START).odb $::env(CLOSURE_START).sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 992 "$renamed nets renamed apart from the instances of the same name"

write_db $::env(CLOSURE_RESULTS)/$::env(CLOSURE_OUTPUT).odb
write_sdc -no_timestamp $::env(CLOSURE_RESULTS)/$::env(CLOSURE_OUTPUT).sdc
