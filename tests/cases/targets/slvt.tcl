# every LVT cell swapped to its SLVT twin
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    continue
  }
  set twin [$db findMaster [string range $master 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
