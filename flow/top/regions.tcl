# placement regions, found by instance name and by connection to the pins:
# port registers and steer in the west margin, dequeue-response egress
# registers in the east margin beside the spine, link-write egress registers
# in the north-east corner, link reads and the reconciler in the south-east
set margin 12.0
set corner 48.0
set response_half 24.0
set block [ord::get_db_block]
lassign [ord::get_die_area] west south east north

set spine_low $south
set spine_high $north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdm_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set middle [expr {($spine_low + $spine_high) / 2}]

# the register behind each output pin, through at most a few single-input
# cells (the inverter after a QN output, port buffers)
proc egress {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        lappend found $driver
        break
      }
      set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $found]
}

proc members {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 20 "region $name: [llength $insts] instances in $boxes"
}

region west [list [list $west $south [expr {$west + $margin}] $north]] \
  [members {u_west/* u_steer/*}]

region responses [list [list [expr {$east - $margin}] [expr {$middle - $response_half}] $east [expr {$middle + $response_half}]]] \
  [egress {rsp_*}]

region link_writes [list \
  [list [expr {$east - $margin}] [expr {$middle + $response_half}] $east $north] \
  [list [expr {$east - $margin - $corner}] [expr {$north - $margin}] [expr {$east - $margin}] $north]] \
  [egress {lwr_*}]

region link_reads [list \
  [list [expr {$east - $margin}] $south $east [expr {$middle - $response_half}]] \
  [list [expr {$east - $margin - $corner}] $south [expr {$east - $margin}] [expr {$south + $margin}]]] \
  [members {u_link_return/* u_reconciler/*}]
