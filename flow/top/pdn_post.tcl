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
