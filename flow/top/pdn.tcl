# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# mesh over the whole die and the top's own rails: M8 and M9 carry power
# only, and the channel rails reach M8 through M5 straps and via stacks
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {1.0}
# Each bump column stands on a band of four M9 straps at 5 um pitch, VSS centred at x = 15.9 + 40i
# um and VDD 20 um east of it. Straps of M8 and M9 stay within the kit's 2 um width limit, and
# pdngen drops a strap that is 2 um or less from another of its net.
foreach net {VSS VDD} centre {14.82 34.82} {
  foreach shift {-7.5 -2.5 2.5 7.5} {
    add_pdn_stripe -grid {top} -layer {M9} -nets $net -width {2.0} -pitch {40.0} \
      -offset [expr {$centre + $shift}]
  }
}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
# The stacks from the channel straps to M8 keep their V6 cuts 46 nm apart and their M6 pads
# 0.42 um tall. The defaults (34 nm, 1.15 um) broke V6.S.1-2-3 and M6.W.2 (run top-route-4).
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# banks: M7 straps over each bank join its M6 supply pins to the mesh
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {qdm_bank} -halo {1.0 1.0 1.0 1.0}

# The drop analysis feeds a bank's whole current into the middle of each of its M6 supply pins.
# With the nearest V6 cut 3.2 um away, each pin's own M6 then dropped 15 mV of the 20 mV at the
# banks (run top-route-6, before its ECO), so a VDD and a VSS strap stand 0.544 um either side of
# that point and a second pair 1.632 um out.
set bank_pin [lindex [[[[ord::get_db] findMaster qdm_bank] findMTerm VDD] getMPins] 0]
set pin_box [lindex [$bank_pin getGeometry] 0]
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set strap_offset [expr {fmod($pin_middle - 0.544, 10.8)}]
add_pdn_stripe -grid {bank} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} \
  -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid {bank} -layer {M7} -nets {VSS} -width {0.544} -pitch {200.0} \
  -offset [expr {$pin_middle - 1.632}]
add_pdn_stripe -grid {bank} -layer {M7} -nets {VDD} -width {0.544} -pitch {200.0} \
  -offset [expr {$pin_middle + 1.632}]
add_pdn_connect -grid {bank} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {bank} -layers {M7 M8}
