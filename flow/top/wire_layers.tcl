# Routed wire length by layer: of the clock nets, and of the nets into the banks' data inputs,
# with the nets that run longest on M2 and M3 (46 and 36 ohm/um in the platform's estimates).
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# length by layer of one net's routed wire, in um
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VWIRE]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer [expr {int($step)}]
      }
      set last $point
    }
  }
  return [dict map {layer length} $lengths {ord::dbu_to_microns $length}]
}

proc report_nets {title nets} {
  set total [dict create]
  set rows {}
  foreach net $nets {
    set lengths [wire_layers $net]
    set low 0.0
    dict for {layer length} $lengths {
      dict set total $layer [expr {([dict exists $total $layer] ? [dict get $total $layer] : 0.0) + $length}]
      if {$layer in {M2 M3}} {
        set low [expr {$low + $length}]
      }
    }
    lappend rows [list $low [$net getName] $lengths]
  }
  set sum 0.0
  dict for {layer length} $total {
    set sum [expr {$sum + $length}]
  }
  puts "== $title: [llength $nets] nets, [format %.0f $sum] um"
  foreach layer [lsort [dict keys $total]] {
    puts [format "  %-3s %8.0f um  %5.1f%%" $layer [dict get $total $layer] [expr {100.0 * [dict get $total $layer] / max($sum, 1e-9)}]]
  }
  puts "  longest on M2 and M3:"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row low name lengths
    puts [format "  %7.1f um  %s  %s" $low $name [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}]]]
  }
}

set clock_nets {}
set bank_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "qdm_bank" && [$iterm isInputSignal]} {
      lappend bank_nets $net
      break
    }
  }
}
if {[llength $clock_nets] == 0 || [llength $bank_nets] == 0} {
  utl::error FLW 1030 "no clock nets or no nets into the banks in $::env(TOP_ODB)"
}
report_nets "clock nets" $clock_nets
report_nets "nets into the banks' inputs" $bank_nets
