read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}
if {[info exists ::env(SCAN_STITCHED_DB)] && $::env(SCAN_STITCHED_DB) ne ""} {
  write_db $::env(SCAN_STITCHED_DB)
}

# for a test, a script that spoils the database first
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "spoiling the database with $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

source [file join [file dirname [info script]] chains.tcl]

# Nets that share an instance's name take a suffix, as the top's closure stage renames them
# (flow/top/closure_names.tcl): the placed top names each crossing repeater's net after the
# repeater, and Icarus then refuses the netlist ('crossing_far_9' declared twice, run top-route-14).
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
puts "$renamed nets renamed apart from the instances of the same name"

# without taps, fill and decaps, which have no signal pin, so that timing links every cell
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
