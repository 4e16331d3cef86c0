`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 17;
  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run at the shift period, and ts_clk is clk itself so that one checker reads every
  // chain. Every functional input is held low.
  qdm_top dut (
    .enq_valid('0),
    .enq_ready(),
    .enq_qid('0),
    .enq_cell('0),
    .enq_cfg(1'b0),
    .deq_valid('0),
    .deq_ready(),
    .deq_qid('0),
    .rsp_valid(),
    .rsp_cell(),
    .rsp_status(),
    .rsp_cfg(),
    .lwr_valid(),
    .lwr_addr(),
    .lwr_next(),
    .lrd_req_valid(),
    .lrd_req_addr(),
    .lrd_rsp_valid('0),
    .lrd_rsp_next('0),
    .cadj_valid(),
    .cadj_qid(),
    .cadj_delta(),
    .clk(clk),
    .ts_clk(clk),
    .rst_n(1'b1),
    .ts_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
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
