# pin sides: commands west, results east, clocks, resets and scan south near
# the middle, and nothing north (the ECO moves the link writes there)
lassign [ord::get_die_area] west south east north
set middle_y [expr {($south + $north) / 2}]

# the clock enters under the central column channel, which lies west of the
# die's middle because the east margin is the wider one
set block [ord::get_db_block]
set channel_west [[$block findInst u_bank5] getBBox]
set channel_east [[$block findInst u_bank6] getBBox]
set middle_x [expr {([ord::dbu_to_microns [$channel_west xMax]] + [ord::dbu_to_microns [$channel_east xMin]]) / 2}]

# west: enqueue and dequeue lanes with their ready outputs
set_io_pin_constraint -pin_names {enq_* deq_*} -region left:*

# east, north to south: link writes, dequeue responses around the spine,
# link reads and credit adjustments
set response_half 16.0
set response_low [expr {$middle_y - $response_half}]
set response_high [expr {$middle_y + $response_half}]
set_io_pin_constraint -pin_names {lwr_*} -region right:[expr {$response_high + 1}]-$north
set_io_pin_constraint -pin_names {rsp_*} -region right:$response_low-$response_high
set_io_pin_constraint -pin_names {lrd_* cadj_*} -region right:$south-[expr {$response_low - 1}]

# south: clocks in the middle, resets and scan beside them
set clock_half 2.0
set_io_pin_constraint -pin_names {clk ts_clk} \
  -region bottom:[expr {$middle_x - $clock_half}]-[expr {$middle_x + $clock_half}]
set test_half 30.0
set_io_pin_constraint -pin_names {rst_n ts_rst_n scan_en test_mode scan_in* scan_out*} \
  -region bottom:[expr {$middle_x - $test_half}]-[expr {$middle_x + $test_half}]
