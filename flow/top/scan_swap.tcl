# scan flops: every plain flop becomes its scan twin (SDFH or SDFL, same
# drive and Vt), with SE on scan_en; the chains are stitched later, and until
# then SI takes the flop's own output
set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 10 "no scan_en port"
}
set enable_net [$enable getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    # flops with an asynchronous reset have no scan twin: the reset
    # synchronisers are meant to stay out of the chains, any other is a hole
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      if {[string match u_*_reset/* [$inst getName]]} {
        utl::info FLW 14 "[$inst getName] ($master) stays out of the chains"
      } else {
        utl::warn FLW 15 "[$inst getName] ($master) has no scan twin"
      }
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "no scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  # swapMaster needs equal pin lists, so the flop is made anew under its own name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set inst [odb::dbInst_create $block $twin $inst_name 0 $module]
  } else {
    set inst [odb::dbInst_create $block $twin $inst_name]
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 13 "$swapped flops swapped to scan flops"
