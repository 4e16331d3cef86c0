# A net that runs over a bank from the spine to a margin gets no repeater there, and the repair
# on placement estimates left weak drivers on such nets whose routes came out longer: 181 slew
# misses of up to 532 ps, from BUFx2 wire buffers in the spine (run top-route-7). A buffer or
# inverter that drives such a net is made an x8.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    lappend banks [$inst getBBox]
  }
}

proc over_bank {banks x0 y0 x1 y1} {
  foreach box $banks {
    set between [expr {min($y0, $y1) <= [$box yMin] && max($y0, $y1) >= [$box yMax]}]
    set inside [expr {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]}]
    if {$between && $inside} {
      return 1
    }
  }
  return 0
}

set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> kind drive vt]} {
    continue
  }
  if {$drive >= 8} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x1 y1
    if {[over_bank $banks $x0 $y0 $x1 $y1]} {
      replace_cell [$driver getName] ${kind}x8_ASAP7_75t_$vt
      incr resized
      break
    }
  }
}
utl::info FLW 948 "$resized drivers of nets over a bank made x8"
