# lockup latch clocks and the banks' clock pins against the top's registers
source $::env(FLOW_TOP)/cts_balance.tcl

# Hold repair may take the kit's delay cells, which give the port and bank-boundary paths their
# delay in fewer cells than buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# The lockup latches into the lower banks hang on the tree nets that carry the clock to the banks'
# delay buffers along the spine, 100 um from their driver, and saw 272 ps of clock slew at TT
# (run top-route-5). Each group of them gets a buffer of its own beside it.
set groups {}
foreach latch [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_lower_* [$latch getName]]} {
    continue
  }
  set pin [$latch findITerm CLK]
  lassign [$latch getLocation] x y
  dict lappend groups "[[$pin getNet] getName] [expr {$x / 60000}]" $latch
}
set count 0
dict for {key latches} $groups {
  set xs 0
  set ys 0
  set pins {}
  foreach latch $latches {
    lassign [$latch getLocation] x y
    incr xs $x
    incr ys $y
    lappend pins [get_pins [$latch getName]/CLK]
  }
  set x [ord::dbu_to_microns [expr {$xs / [llength $latches]}]]
  set y [ord::dbu_to_microns [expr {$ys / [llength $latches]}]]
  insert_buffer -net [lindex $key 0] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name lockup_clock_$count -net_name lockup_clock_$count -location [list $x $y]
  incr count
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match lockup_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 946 "$count lockup latch groups buffered"

source $::env(FLOW_TOP)/port_clocks.tcl

# the balance buffers are legalised before the tree is held
detailed_placement

# The top's own cells share the channels and margins with the tree. Its buffers are held in place
# through repair, so that the legaliser makes room for hold buffers by moving data cells, and the
# port registers keep the arrivals that the tree builder balanced.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
utl::info FLW 941 "$held clock tree cells held in place"

# The banks' views cannot carry the bank's own derates, which are about 5% of its 170 ps clock
# insertion at FF, so flat timing reads hold into a bank 3 to 4 ps worse than the views do with the
# pin buffers in place (run top-route-8, views rewritten). Repair keeps 10 ps more hold margin at
# the banks' inputs.
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]

source $::env(FLOW_COMMON)/cts_repair.tcl
