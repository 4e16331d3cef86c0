read_db $::env(VIEW_ODB)

# fill, decap and tap cells, and any master without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {!$signals || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}
        || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "physical-only instances left out: $removed"

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
