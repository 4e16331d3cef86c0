# The eight SRAMs form a band along the north edge of the core, group 0 (codeword 0) in the west
# half and group 1 in the east half. Each half holds two facing pairs, MY then R0, so that the pin
# edges of a pair (west edge in R0, M4) face one channel and the backs of neighbouring pairs abut.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc group_macros {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $plain]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# the storage's macros 0 to 3 hold codeword 0, and 4 to 7 codeword 1
set groups [list \
  [group_macros $block {g_macro\[[0-3]\]}] \
  [group_macros $block {g_macro\[[4-7]\]}]]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
foreach group $groups {
  if {[llength $group] != 4} {
    utl::error FLW 911 "expected four SRAMs in each group, found: $groups"
  }
}
if {$macro_count != 8} {
  utl::error FLW 912 "expected eight SRAMs, found $macro_count"
}

set master [[$block findInst [lindex $groups 0 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# channels share what the macros leave of the core width, in whole sites
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set channel [expr {(([$core dx] - 8 * $width) / 4 / $site_width) * $site_width}]
set half [expr {4 * $width + 2 * $channel}]
set top [expr {[$core yMax] - $height}]

foreach group $groups g {0 1} {
  set half_start [expr {$g == 0 ? [$core xMin] : [$core xMax] - $half}]
  foreach name $group m {0 1 2 3} {
    set pair_start [expr {$half_start + ($m / 2) * (2 * $width + $channel)}]
    if {$m % 2 == 0} {
      set x $pair_start
      set orientation MY
    } else {
      set x [expr {$pair_start + $width + $channel}]
      set orientation R0
    }
    place_macro -macro_name $name -orientation $orientation \
      -location [list [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]]
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
