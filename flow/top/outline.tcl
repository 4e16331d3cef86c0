# die and core outline from the bank abstract: two rows of four banks with
# 12 um channels between them
set lef [lindex $argv 0]
set what [lindex $argv 1]

set channel 12.0
# The east margin holds the egress registers of every east bus and its 410
# pins, and is twice as wide as the west one. At 12 um, global route
# overflowed at its side over the east banks (run top-route-2). The north
# and south margins then follow from the 2:1 outline.
set west_margin 12.0
set east_margin 24.0
set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    break
  }
}
close $file

# the core keeps whole sites and rows
set site_width 0.054
set row_height 0.27
set die_width [expr {4 * $width + 3 * $channel + $west_margin + $east_margin}]
set row_margin [expr {($die_width / 2 - 2 * $height - $channel) / 2}]
set die_height [expr {2 * $height + $channel + 2 * $row_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

switch $what {
  die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
  core {
    # four rows in from the die edge, so that no rail straddles it
    set inset [expr {4 * $row_height}]
    puts [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
  }
  bank { puts [format "%.3f %.3f" $width $height] }
  margins { puts [format "%.3f %.3f %.3f" $west_margin $east_margin $row_margin] }
}
