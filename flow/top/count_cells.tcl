# the top's own cells, without the banks, and their Vt mix
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

set cells 0
set area 0.0
set flops 0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr by_vt $vt
  }
}

puts [format "cells %d" $cells]
puts [format "area_um2 %.1f" $area]
puts [format "flops %d" $flops]
dict for {vt count} $by_vt {
  puts [format "vt_%s %d %.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
