# instance boxes of a placed database, by kind, for the layout picture
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

puts $out "die [microns [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $out "keepout [microns [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind bank
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[regexp {^(u_west|u_steer)/} $name]} {
    set kind west
  } elseif {[regexp {^(u_rsp_relay|u_lwr_merge|u_lrd_merge)/} $name]} {
    set kind relay
  } elseif {[regexp {^(u_link_return|u_reconciler)/} $name]} {
    set kind south_east
  } elseif {[string match {*_DFF*} $name] || [string match {*\$_SDFF*} $name]} {
    set kind egress
  } else {
    set kind other
  }
  puts $out "$kind [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $out "pin [microns [$pin getBBox]]"
  }
}
close $out
