# A tree net whose buffer loads lie across a bank from their driver runs over the bank, where no
# buffer can stand. Those loads get a buffer of their own at their centre, so that the long wire
# carries one load. One such net fed nine leaf buffers in the south margin from the spine, 110 um
# away, and left their registers 150 ps late (run top-route-6).
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdm_bank"} {
    lappend banks [$inst getBBox]
  }
}

proc across_bank {banks x0 y0 x1 y1} {
  foreach box $banks {
    set between [expr {min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]}]
    set over [expr {($x0 > [$box xMin] && $x0 < [$box xMax]) || ($x1 > [$box xMin] && $x1 < [$box xMax])}]
    if {$between && $over} {
      return 1
    }
  }
  return 0
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
      set leaf 1
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $leaf || [llength $loads] < 2} {
    continue
  }

  # loads on the far side of a bank row, above or below the driver
  lassign [$driver getLocation] driver_x driver_y
  set sides {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$y > $driver_y}] $iterm
  }
  dict for {side iterms} $sides {
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $iterms]}]
    set y [expr {$ys / [llength $iterms]}]
    if {[llength $iterms] < 2 || ![across_bank $banks $driver_x $driver_y $x $y]} {
      continue
    }
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins "[[$iterm getInst] getName]/A"]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -buffer_name clock_split_$split -net_name clock_split_$split \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr split
  }
}
foreach net [$block getNets] {
  if {[string match clock_split_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 947 "$split tree nets split where they cross a bank"
