# one corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(BANK_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The view leaves out the SDC's driving cells, because write_timing_model would add their delay
# to every arc of the bank. Each port keeps the transition that its BUFx2 gives on the routed
# bank's pin loads.
set transitions [dict create \
  SS {clock 57 data 25} \
  TT {clock 37 data 17} \
  FF {clock 27 data 12}]
set clock_ports [split $::env(VIEW_CLOCK_PORTS)]
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  global clock_ports transitions corner
  foreach port [get_ports [lindex $args end]] {
    set kind [expr {[get_name $port] in $clock_ports ? "clock" : "data"}]
    set_input_transition [dict get $transitions $corner $kind] $port
  }
}
read_sdc $::env(BANK_SDC)
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

# extracted parasitics of the routed bank, or estimates before routing
if {$::env(BANK_SPEF) ne ""} {
  read_spef $::env(BANK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name qdm_bank_$corner -cell_name qdm_bank $views/qdm_bank_$corner.lib

# The view's clock-to-output arcs and checks have no transition index, so the clock pin carries
# its transition as a limit for the top.
set view $views/qdm_bank_$corner.lib
set handle [open $view]
set text [read $handle]
close $handle
set limit [dict get $transitions $corner clock]
foreach port $clock_ports {
  set start [string first "pin(\"$port\")" $text]
  set end [string first "\n" $text [string first "capacitance :" $text $start]]
  if {$start < 0 || $end < 0} {
    error "no clock pin $port in $view"
  }
  set text [string replace $text $end $end "\n      max_transition : $limit;\n"]
}

# Each data input carries the transition limit of the bank's first cells (the kit's 320 ps at
# every corner), so that the top's repair buffers the nets into the bank. Without it the views set
# no limit there, and flat timing read 1,266 ps at SS on u_bank7 cmd_index[8], whose BUFx5 stood
# 370 um from the pin (run top-route-13); the bank's wire from a pin to its input buffer added
# under 1 ps to that.
set data_limit 320
set lines {}
set pin ""
set input 0
set limited 0
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set input 0
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set input 0
  } elseif {$pin ne "" && [regexp {^\s*direction : input;} $line]} {
    set input [expr {$pin ni $clock_ports}]
  } elseif {$input && [regexp {^\s*capacitance :} $line]} {
    lappend lines "      max_transition : $data_limit;"
    set input 0
    incr limited
  }
}
if {$limited == 0} {
  error "no data input pin in $view"
}
puts "data inputs given max_transition $data_limit: $limited"
set text [join $lines "\n"]
set handle [open $view w]
puts -nonewline $handle $text
close $handle
# The abstract blocks M1 to M5 over the whole bank, but on M6 only the bank's own wires, so that the
# top can run horizontal wires over the banks between them. The channels alone overflowed at global
# route.
proc obstructions {file} {
  set found {}
  set layer ""
  set inside 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set words [string map {; {}} $line]
    switch -- [lindex $words 0] {
      OBS { set inside 1 }
      END { set inside 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$inside} {
          dict lappend found $layer [lrange $words 1 4]
        }
      }
    }
  }
  close $handle
  return $found
}

if {$corner eq $::env(VIEW_LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/qdm_bank.bloated.lef
  write_abstract_lef $views/qdm_bank.exact.lef
  set bloated [obstructions $views/qdm_bank.bloated.lef]
  set exact [obstructions $views/qdm_bank.exact.lef]
  if {![dict exists $bloated M6] || ![dict exists $exact M6]} {
    error "the bank's abstract has no M6 obstruction to replace"
  }

  set input [open $views/qdm_bank.bloated.lef]
  set output [open $views/qdm_bank.lef w]
  while {[gets $input line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      puts $output $line
      dict for {layer boxes} $bloated {
        if {$layer eq "M6"} {
          set boxes [dict get $exact M6]
        }
        puts $output "    LAYER $layer ;"
        foreach box $boxes {
          puts $output "     RECT  $box ;"
        }
      }
      while {[gets $input line] >= 0 && [string trim $line] ne "END"} {}
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views/qdm_bank.bloated.lef $views/qdm_bank.exact.lef
}
