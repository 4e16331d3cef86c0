# Scan ports that the stitch joined straight to a flop get a buffer of their own, as buffer_ports
# gave every other port at the floorplan. An output's buffer drives the port alone, so the flop's
# functional loads see no extra stage.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![string match scan_* $name] || $net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }

  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$plain]
  set port_net [odb::dbNet_create $block port_net_$plain]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 961 "$buffered scan ports buffered"
global_connect
