# Every bank output gets a buffer at its pin, as the top's own ports have. Left to repair, a bank's
# output drove its whole top wire (87 fF, 393 ps of slew at SS) and the repeater went to the far
# end (run top-route-5). The buffers stand 2.5 um from the bank, two rows inside the channel,
# because the VSS rail of the row at the halo's edge has no via to the M5 straps, and at 1.5 um
# their current dropped 20 mV along it (run top-route-7).
set block [ord::get_db_block]
set offset [ord::microns_to_dbu 2.5]
set buffered 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set name [$bank getName]
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${name}_out_${pin}_ -net_name ${name}_out_${pin}_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
  }
}
if {$buffered == 0} {
  utl::error FLW 981 "no bank output found to buffer"
}
utl::info FLW 982 "$buffered bank outputs buffered at their pins"
