read_db $::env(VIEW_ODB)
set lef $::env(VIEW_LEF)

# obstructions of an abstract, by layer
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

# The abstract blocks every occupied layer over the whole block, except the
# exact layers, where it blocks only the block's own shapes. The bank's exact
# layer is M6, over which the top routes between the banks' straps.
set exact_layers $::env(VIEW_EXACT_LAYERS)
write_abstract_lef -bloat_occupied_layers $lef.bloated
write_abstract_lef $lef.exact
set bloated [obstructions $lef.bloated]
set exact [obstructions $lef.exact]
foreach layer $exact_layers {
  if {![dict exists $bloated $layer] || ![dict exists $exact $layer]} {
    error "the abstract has no $layer obstruction to replace"
  }
}

set input [open $lef.bloated]
set output [open $lef w]
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "OBS"} {
    puts $output $line
    dict for {layer boxes} $bloated {
      if {$layer in $exact_layers} {
        set boxes [dict get $exact $layer]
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
file delete $lef.bloated $lef.exact
