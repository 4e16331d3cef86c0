source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc target {name measured limit passed} {
  global failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-22s %-44s %-40s %s" $name $measured $limit $verdict]
}

# instances that are not fill, decap or taps
proc instance_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Each level's figures come from its sign-off run, which must have read that
# level's final database. The base's count is taken from the start database.
set levels {}
foreach {report start final} $::env(CHECK_LEVELS) {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {\n "top": "(\w+)"} $text -> level]} {
    error "$report: no top name"
  }
  if {![regexp {\n "figures": \{([^\}]*)\}} $text -> figures]} {
    error "$report: no figures"
  }
  if {![regexp {\n "inputs": \{([^\}]*)\}} $text -> inputs]} {
    error "$report: no inputs"
  }
  set hash [lindex [exec sha256sum $final] 0]
  dict set levels $level run [expr {[string first "\"$hash\"" $inputs] >= 0}]
  foreach figure {cells_added cells_moved} {
    if {![regexp "\"$figure\": (\\d+)" $figures -> value]} {
      set value ""
    }
    dict set levels $level $figure $value
  }
  set base [odb::dbDatabase_create]
  odb::read_db $base $start
  dict set levels $level instances [instance_count [[$base getChip] getBlock]]
  odb::dbDatabase_destroy $base
}

# for a test, a script that spoils the database, the constraints or the figures
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "spoiling the inputs with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set ::clock_tree_built 1
read_sdc $sdc

# port budgets as the timer holds them
set written [file join $::env(RESULTS_DIR) eco_targets.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set delays {}
foreach line [split [read $channel] "\n"] {
  if {![string match set_*put_delay* $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) \[get_ports \{(\S+)\}\]$} $line -> kind delay clock options port]} {
    error "$written: unread line $line"
  }
  if {![regexp {(^| )-min( |$)} $options]} {
    dict lappend delays $kind,$port "$clock [format %.1f $delay]"
  }
}
close $channel

proc budget_target {name kind patterns direction delay} {
  global block delays
  set ports 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {[$bterm getIoType] ne $direction || !$matched} {
      continue
    }
    incr ports
    set found [expr {[dict exists $delays $kind,$port] ? [lsort -unique [dict get $delays $kind,$port]] : "none"}]
    if {$found ne [list "clk [format %.1f $delay]"]} {
      lappend wrong "$port $found"
    }
  }
  target $name "$ports ports, [llength $wrong] otherwise [lrange $wrong 0 0]" "-max $delay ps from clk" \
    [expr {$ports > 0 && [llength $wrong] == 0}]
}

budget_target west_input_delay input {enq_* deq_*} INPUT 612
budget_target response_output_delay output {rsp_*} OUTPUT 588

# link-write pins on the eastern half of the north edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set count 0
set astray {}
foreach bterm [$block getBTerms] {
  if {![string match lwr_* [$bterm getName]]} {
    continue
  }
  incr count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend astray "[$bterm getName] unplaced"
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$box yMax] != [$die yMax] || [$box xMin] < $middle} {
      lappend astray "[$bterm getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
  }
}
target link_write_pins "$count pins, [llength $astray] astray [lrange $astray 0 0]" \
  "140, north edge east of [ord::dbu_to_microns $middle] um" [expr {$count == 140 && [llength $astray] == 0}]

# instances added or moved at each level
dict for {level figures} $levels {
  set added [dict get $figures cells_added]
  set moved [dict get $figures cells_moved]
  set instances [dict get $figures instances]
  if {![dict get $figures run]} {
    target ${level}_changed "run on another database" "at most 3% of $instances" 0
  } elseif {$added eq "" || $moved eq ""} {
    target ${level}_changed "no cells_added or cells_moved in the run" "at most 3% of $instances" 0
  } else {
    set share [expr {100.0 * ($added + $moved) / $instances}]
    target ${level}_changed [format "%d added, %d moved, %.3f%%" $added $moved $share] \
      "at most 3% of $instances" [expr {$share <= 3.0}]
  }
}
if {[dict size $levels] != 2} {
  target levels "[dict keys $levels]" "qdm_top and qdm_bank" 0
}

if {$failures} {
  puts "ECO targets: $failures failed"
  exit 1
}
puts "ECO targets: pass"
