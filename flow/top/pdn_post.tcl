# The channel stacks (M5 to M8) and the bank grid's M7 to M8 arrays can meet at one M8 strap in
# the spine, where their V7 cuts then stand under 45 nm apart (V7.S.1-2-3, 288 markers in run
# top-route-6). A stack's V7 there goes, because the bank grid's array joins the same M7 and M8.
set block [ord::get_db_block]

proc cut_box {sbox} {
  set params [[$sbox getBlockVia] getViaParams]
  set width [expr {[$params getNumCutCols] * [$params getXCutSize] + ([$params getNumCutCols] - 1) * [$params getXCutSpacing]}]
  set height [expr {[$params getNumCutRows] * [$params getYCutSize] + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

set removed 0
foreach net {VDD VSS} {
  set arrays {}
  set stacks {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set params [[$sbox getBlockVia] getViaParams]
      if {[[$params getCutLayer] getName] ne "V7"} {
        continue
      }
      if {[$params getNumCutCols] > 1} {
        lappend arrays [cut_box $sbox]
      } else {
        lappend stacks $sbox
      }
    }
  }
  foreach sbox $stacks {
    lassign [cut_box $sbox] x0 y0 x1 y1
    foreach box $arrays {
      lassign $box u0 v0 u1 v1
      if {$x0 < $u1 + 45 && $x1 > $u0 - 45 && $y0 < $v1 + 45 && $y1 > $v0 - 45} {
        odb::dbSBox_destroy $sbox
        incr removed
        break
      }
    }
  }
}
utl::info FLW 951 "$removed channel stack V7 arrays removed beside the bank grid's"

# Channel straps that pdngen ends one rail short of the grid's edge, beside the banks' M5 pins,
# leave that edge rail fed only by the full straps. The VSS rail at y = 130.68 um had no stack
# from x = 12.2 to 60.8 um and dropped 11.5 mV under two tree buffers, 1.64% against 1.5% (run
# relayout-19). Each short strap is drawn on to the end of the longest strap of its net that
# starts where it starts, with a copy of that strap's last via stack.
proc stack_at {net x y} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $x) <= 60 && abs(([$sbox yMin] + [$sbox yMax]) / 2 - $y) <= 40} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

proc last_stack_y {net x end} {
  set found ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [[[$sbox getBlockVia] getTopLayer] getName] ne "M5"} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $x) <= 60 && $y <= $end && ($found eq "" || $y > $found)} {
        set found $y
      }
    }
  }
  return $found
}

set extended 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getWireShapeType] eq "STRIPE"} {
        dict lappend straps [$sbox yMin] $sbox
      }
    }
  }
  dict for {start group} $straps {
    set longest [lindex [lsort -integer -decreasing -command {apply {{a b} {expr {[$a yMax] - [$b yMax]}}}} $group] 0]
    set end [$longest yMax]
    set reference_x [expr {([$longest xMin] + [$longest xMax]) / 2}]
    set template {}
    foreach sbox $group {
      if {[$sbox yMax] >= $end || $end - [$sbox yMax] > [ord::microns_to_dbu 0.6]} {
        continue
      }
      set rail_y [last_stack_y $net $reference_x $end]
      set shift [expr {([$sbox xMin] + [$sbox xMax]) / 2 - $reference_x}]
      if {[last_stack_y $net [expr {$reference_x + $shift}] $end] eq $rail_y} {
        continue
      }
      if {$template eq ""} {
        set template [stack_at $net $reference_x $rail_y]
      }
      set swire [$sbox getSWire]
      odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMax] - 100}] [$sbox xMax] $end STRIPE
      foreach shape $template {
        if {[$shape isVia]} {
          odb::dbSBox_create $swire [$shape getBlockVia] \
            [expr {([$shape xMin] + [$shape xMax]) / 2 + $shift}] [expr {([$shape yMin] + [$shape yMax]) / 2}] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
            [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
        }
      }
      incr extended
    }
  }
}
utl::info FLW 952 "$extended channel straps drawn on to the grid's edge rail"
