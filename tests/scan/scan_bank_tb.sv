`timescale 1ns/1ps

module scan_bank_tb;

  localparam int CHAINS = 4;
  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // every functional input is held low while the chains shift
  qdm_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tick(1'b0),
    .cmd_valid(1'b0),
    .cmd_op('0),
    .cmd_lane('0),
    .cmd_index('0),
    .cmd_cell('0),
    .slot_grant(1'b0),
    .lrsp_valid('0),
    .lrsp_entry('0),
    .lrsp_next('0),
    .notice_grant(1'b0),
    .fix_valid(1'b0),
    .fix_index('0),
    .fix_count('0),
    .fix_fail(1'b0),
    .ready(),
    .slot_req(),
    .rsp_valid(),
    .rsp_lane(),
    .rsp_cfg(),
    .rsp_cell(),
    .rsp_status(),
    .lwr_valid(),
    .lwr_lane(),
    .lwr_addr(),
    .lwr_next(),
    .lrd_valid(),
    .lrd_lane(),
    .lrd_entry(),
    .lrd_addr(),
    .notice_waiting(),
    .notice_valid(),
    .notice_index(),
    .notice_head(),
    .notice_tail(),
    .notice_length(),
    .notice_nonempty(),
    .notice_bad()
  );

  always #(PERIOD / 2) clk = !clk;

  scan_shift #(
    .CHAINS(CHAINS)
  ) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
