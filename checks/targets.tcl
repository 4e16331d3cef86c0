read_db $::env(CHECK_DB)

# for a test, a script that spoils the database first
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "spoiling the database with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set failures 0

proc target {name measured limit passed} {
  global failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-26s %-44s %-30s %s" $name $measured $limit $verdict]
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# near square: a 2:1 die with 12 um channels makes a partition 3 um less tall
# than wide, which at the least width of 100 um is 1.03
set aspect_limit 1.05

# the signal net shapes above a layer, counted from the routed wires
proc signal_layers {top_layer} {
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set routed 0
  set highest 0
  set above {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[supply $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      set level [$layer getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $top_level} {
        lappend above [$net getName]
        break
      }
    }
  }
  set name [expr {$highest ? [[[ord::get_db_tech] findRoutingLayer $highest] getName] : "none"}]
  return [list $routed $name [lsort -unique $above]]
}

proc routing_target {top_layer} {
  lassign [signal_layers $top_layer] routed highest above
  if {$routed == 0} {
    set setting $::env(MAX_ROUTING_LAYER)
    target signal_layers "not routed, flow setting $setting" "up to $top_layer" \
      [expr {$setting eq $top_layer}]
  } else {
    target signal_layers "$routed nets, highest $highest, [llength $above] above" \
      "up to $top_layer" [expr {[llength $above] == 0}]
  }
}

# instances less taps, fill and decaps, without macros and banks
proc logic_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc slvt_target {} {
  set cells [logic_cells]
  set slvt 0
  foreach cell $cells {
    if {[string match *_SL [[$cell getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
  target slvt_share [format "%.1f%% (%d of %d)" $share $slvt [llength $cells]] "at most 25%" \
    [expr {[llength $cells] > 0 && $share <= 25.0}]
}

proc aspect_target {width height} {
  global aspect_limit
  set aspect [expr {max($width, $height) / double(min($width, $height))}]
  target partition_aspect [format "%s x %s um, %.3f" [um $width] [um $height] $aspect] \
    "at most $aspect_limit" [expr {$aspect <= $aspect_limit}]
}

if {$level eq "qdm_bank"} {
  aspect_target [$die dx] [$die dy]
  routing_target M6
  slvt_target
} elseif {$level eq "qdm_top"} {
  source [file dirname [info script]]/top_targets.tcl
} else {
  error "no targets for a design named $level"
}

if {$failures} {
  puts "$level targets: $failures failed"
  exit 1
}
puts "$level targets: pass"
