# Replace every DFFHQN flop by its scan twin SDFH of the same drive and Vt, under the same name.
# SE goes to the scan_en port. Until the chains are stitched each SI takes its own flop's QN, so
# no input floats and no cell is added.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master ([$flop getName])"
  }

  set name [$flop getName]
  set data [[$flop findITerm D] getNet]
  set clock [[$flop findITerm CLK] getNet]
  set output [[$flop findITerm QN] getNet]
  set module [$flop getModule]
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# any other flop or latch has no scan twin and would leave a hole in a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 902 "[$inst getName] ($master) is left without scan"
  }
}

utl::info FLW 903 "scan swap: $swapped flops replaced by SDFH"
