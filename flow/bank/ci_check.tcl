# For a test, BANK_CI_EDIT names a script that spoils the database first, and BANK_CI_SDC stands
# in for the constraints of the mode (BANK_CI_MODE).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

if {[info exists ::env(BANK_CI_EDIT)] && $::env(BANK_CI_EDIT) ne ""} {
  puts "spoiling the database with $::env(BANK_CI_EDIT)"
  source $::env(BANK_CI_EDIT)
}

# constraints of one mode, as sign-off reads them
set mode $::env(BANK_CI_MODE)
set project [file normalize [file dirname [info script]]/../..]
set sdc $project/constraints/qdm_bank.$mode.sdc
if {[info exists ::env(BANK_CI_SDC)] && $::env(BANK_CI_SDC) ne ""} {
  set sdc $::env(BANK_CI_SDC)
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)

# Each pattern that a getter finds nothing for fails here, where OpenSTA only warns and returns
# what the other patterns found.
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$getter ::sta::ci_$getter
  catch {rename ::$getter {}}
  proc ::sta::$getter {args} [string map [list GETTER $getter] {
    set found [ci_GETTER {*}$args]
    if {"-of_objects" in $args} {
      set patterns {}
      if {[llength $found] == 0} {
        ::fail "GETTER $args matches nothing in $::sdc"
      }
    } else {
      set patterns [lindex $args end]
    }
    foreach pattern $patterns {
      if {[llength [ci_GETTER -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
        ::fail "GETTER $pattern matches nothing in $::sdc"
      }
    }
    return $found
  }]
  interp alias {} ::$getter {} ::sta::$getter
}

read_sdc $sdc

# With SE held at 1 a clock gate passes no edge in OpenSTA, so in shift mode the registers behind
# the gates look unclocked and their endpoints unconstrained. Those two checks are left to func
# mode and to sign-off, which times them.
if {$mode eq "shift"} {
  set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  puts "note: shift mode leaves out check_setup's unclocked registers and unconstrained endpoints"
} else {
  set checks {}
}
if {![check_setup -verbose {*}$checks]} {
  fail "check_setup finds faults in mode $mode"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient], not R0 or MY"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  fail "found [llength $macros] macros, not 8"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI flow check: [llength $failures] failures"
  exit 1
}
puts "CI flow check: pass"
