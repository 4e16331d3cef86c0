module qdm_top
  import qdm_pkg::*;
(
  input  logic [LANES-1:0] enq_valid,
  output logic [LANES-1:0] enq_ready,
  input  logic [LANES*QID_WIDTH-1:0] enq_qid,
  input  logic [LANES*CELL_WIDTH-1:0] enq_cell,
  input  logic enq_cfg,
  input  logic [LANES-1:0] deq_valid,
  output logic [LANES-1:0] deq_ready,
  input  logic [LANES*QID_WIDTH-1:0] deq_qid,
  output logic [LANES-1:0] rsp_valid,
  output logic [LANES*CELL_WIDTH-1:0] rsp_cell,
  output logic [LANES*4-1:0] rsp_status,
  output logic rsp_cfg,
  output logic [LANES-1:0] lwr_valid,
  output logic [LANES*CELL_WIDTH-1:0] lwr_addr,
  output logic [LANES*CELL_WIDTH-1:0] lwr_next,
  output logic [LANES:0] lrd_req_valid,
  output logic [(LANES+1)*CELL_WIDTH-1:0] lrd_req_addr,
  input  logic [LANES:0] lrd_rsp_valid,
  input  logic [(LANES+1)*CELL_WIDTH-1:0] lrd_rsp_next,
  output logic cadj_valid,
  output logic [QID_WIDTH-1:0] cadj_qid,
  output logic [LENGTH_WIDTH:0] cadj_delta,
  input  logic clk,
  input  logic ts_clk,
  input  logic rst_n,
  input  logic ts_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  // scan_in[16] feeds the ts_clk chain, which exists only once the flow has stitched it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // resets
  // core_reset_n gates the west ready outputs at once, so that no port takes a transfer while the core
  // is in reset, and resets the port valid registers on the next edge. It is also registered as the
  // synchronous reset of everything else, which is safe because its release is already synchronous.
  logic core_reset_n;
  logic ts_reset_n;
  logic reset_n;
  logic bank_reset_n;

  qdm_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n_sync(core_reset_n)
  );

  qdm_reset_sync u_ts_reset (
    .clk(ts_clk),
    .reset_n(ts_rst_n),
    .test_mode(test_mode),
    .reset_n_sync(ts_reset_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= core_reset_n;
  end

  // east valids
  // The synchronised reset asserts at once and masks every valid at the pins, so that no transfer
  // leaves while the core is in reset. The valid registers reset on the next edge.
  logic [LANES-1:0] rsp_valid_register;
  logic [LANES-1:0] lwr_valid_register;
  logic [LANES:0] lrd_req_valid_register;
  logic cadj_valid_register;

  assign rsp_valid = rsp_valid_register & {LANES{core_reset_n}};
  assign lwr_valid = lwr_valid_register & {LANES{core_reset_n}};
  assign lrd_req_valid = lrd_req_valid_register & {(LANES+1){core_reset_n}};
  assign cadj_valid = cadj_valid_register & core_reset_n;

  always_ff @(posedge clk) begin
    bank_reset_n <= reset_n;
  end

  // bank wiring
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_slot_req;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][1:0] bank_rsp_lane;
  logic [BANKS-1:0] bank_rsp_cfg;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_rsp_cell;
  logic [BANKS-1:0][3:0] bank_rsp_status;
  logic [BANKS-1:0] bank_lwr_valid;
  logic [BANKS-1:0][1:0] bank_lwr_lane;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_lwr_addr;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_lwr_next;
  logic [BANKS-1:0] bank_lrd_valid;
  logic [BANKS-1:0][1:0] bank_lrd_lane;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] bank_lrd_entry;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_lrd_addr;
  logic [BANKS-1:0] bank_notice_waiting;
  logic [BANKS-1:0] bank_notice_valid;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] bank_notice_index;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_notice_head;
  logic [BANKS-1:0][CELL_WIDTH-1:0] bank_notice_tail;
  logic [BANKS-1:0][LENGTH_WIDTH-1:0] bank_notice_length;
  logic [BANKS-1:0] bank_notice_nonempty;
  logic [BANKS-1:0] bank_notice_bad;
  logic [BANKS-1:0][3:0] bank_scan_in;
  logic [BANKS-1:0][3:0] bank_scan_out;

  logic [BANKS-1:0] cmd_valid;
  logic [BANKS-1:0][1:0] cmd_op;
  logic [BANKS-1:0][1:0] cmd_lane;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] cmd_index;
  logic [BANKS-1:0][CELL_WIDTH-1:0] cmd_cell;
  logic [BANKS-1:0] slot_grant;
  logic [BANKS-1:0][LANES-1:0] lrsp_valid;
  logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry;
  logic [LANES*CELL_WIDTH-1:0] lrsp_next;
  logic [BANKS-1:0] notice_grant;
  logic [BANKS-1:0] fix_valid;
  logic [INDEX_WIDTH-1:0] fix_index;
  logic [LENGTH_WIDTH-1:0] fix_count;
  logic fix_fail;
  logic tick;

  // west ports and steer
  logic [2*LANES-1:0] head_valid;
  logic [2*LANES-1:0][QID_WIDTH-1:0] head_qid;
  logic [LANES-1:0][CELL_WIDTH-1:0] head_cell;
  logic head_cfg;
  logic [2*LANES-1:0] second_valid;
  logic [2*LANES-1:0][2:0] second_bank;
  logic [2*LANES-1:0] head_taken;
  logic config_hold;
  logic slot_hold;
  logic [LANES-1:0] answer_done;
  logic [LANES-1:0] read_done;

  qdm_west_ports u_west (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(core_reset_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_qid(enq_qid),
    .enq_cell(enq_cell),
    .enq_cfg(enq_cfg),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_qid(deq_qid),
    .answer_done(answer_done),
    .read_done(read_done),
    .bank_ready(bank_ready),
    .config_hold(config_hold),
    .slot_hold(slot_hold),
    .head_taken(head_taken),
    .head_valid(head_valid),
    .head_qid(head_qid),
    .head_cell(head_cell),
    .head_cfg(head_cfg),
    .second_valid(second_valid),
    .second_bank(second_bank)
  );

  qdm_steer u_steer (
    .clk(clk),
    .reset_n(reset_n),
    .head_valid(head_valid),
    .head_qid(head_qid),
    .head_cell(head_cell),
    .head_cfg(head_cfg),
    .second_valid(second_valid),
    .second_bank(second_bank),
    .head_taken(head_taken),
    .config_hold(config_hold),
    .slot_hold(slot_hold),
    .slot_req(bank_slot_req),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_lane(cmd_lane),
    .cmd_index(cmd_index),
    .cmd_cell(cmd_cell),
    .slot_grant(slot_grant)
  );

  // timebase
  qdm_timebase u_timebase (
    .ts_clk(ts_clk),
    .ts_reset_n(ts_reset_n),
    .clk(clk),
    .reset_n(reset_n),
    .tick(tick)
  );

  // scan chain k threads chain k mod 4 of an upper-row bank, then of the bank below it
  for (genvar column = 0; column < 4; column++) begin : g_scan
    assign bank_scan_in[column] = scan_in[4*column +: 4];
    assign bank_scan_in[column+4] = bank_scan_out[column];
    assign scan_out[4*column +: 4] = bank_scan_out[column+4];
  end

  assign scan_out[16] = 1'b0;

  // banks
  qdm_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .tick(tick),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_lane(cmd_lane[0]),
    .cmd_index(cmd_index[0]),
    .cmd_cell(cmd_cell[0]),
    .slot_grant(slot_grant[0]),
    .lrsp_valid(lrsp_valid[0]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[0]),
    .fix_valid(fix_valid[0]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[0]),
    .slot_req(bank_slot_req[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_lane(bank_rsp_lane[0]),
    .rsp_cfg(bank_rsp_cfg[0]),
    .rsp_cell(bank_rsp_cell[0]),
    .rsp_status(bank_rsp_status[0]),
    .lwr_valid(bank_lwr_valid[0]),
    .lwr_lane(bank_lwr_lane[0]),
    .lwr_addr(bank_lwr_addr[0]),
    .lwr_next(bank_lwr_next[0]),
    .lrd_valid(bank_lrd_valid[0]),
    .lrd_lane(bank_lrd_lane[0]),
    .lrd_entry(bank_lrd_entry[0]),
    .lrd_addr(bank_lrd_addr[0]),
    .notice_waiting(bank_notice_waiting[0]),
    .notice_valid(bank_notice_valid[0]),
    .notice_index(bank_notice_index[0]),
    .notice_head(bank_notice_head[0]),
    .notice_tail(bank_notice_tail[0]),
    .notice_length(bank_notice_length[0]),
    .notice_nonempty(bank_notice_nonempty[0]),
    .notice_bad(bank_notice_bad[0])
  );

  qdm_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .tick(tick),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cmd_lane(cmd_lane[1]),
    .cmd_index(cmd_index[1]),
    .cmd_cell(cmd_cell[1]),
    .slot_grant(slot_grant[1]),
    .lrsp_valid(lrsp_valid[1]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[1]),
    .fix_valid(fix_valid[1]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[1]),
    .slot_req(bank_slot_req[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_lane(bank_rsp_lane[1]),
    .rsp_cfg(bank_rsp_cfg[1]),
    .rsp_cell(bank_rsp_cell[1]),
    .rsp_status(bank_rsp_status[1]),
    .lwr_valid(bank_lwr_valid[1]),
    .lwr_lane(bank_lwr_lane[1]),
    .lwr_addr(bank_lwr_addr[1]),
    .lwr_next(bank_lwr_next[1]),
    .lrd_valid(bank_lrd_valid[1]),
    .lrd_lane(bank_lrd_lane[1]),
    .lrd_entry(bank_lrd_entry[1]),
    .lrd_addr(bank_lrd_addr[1]),
    .notice_waiting(bank_notice_waiting[1]),
    .notice_valid(bank_notice_valid[1]),
    .notice_index(bank_notice_index[1]),
    .notice_head(bank_notice_head[1]),
    .notice_tail(bank_notice_tail[1]),
    .notice_length(bank_notice_length[1]),
    .notice_nonempty(bank_notice_nonempty[1]),
    .notice_bad(bank_notice_bad[1])
  );

  qdm_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .tick(tick),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cmd_lane(cmd_lane[2]),
    .cmd_index(cmd_index[2]),
    .cmd_cell(cmd_cell[2]),
    .slot_grant(slot_grant[2]),
    .lrsp_valid(lrsp_valid[2]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[2]),
    .fix_valid(fix_valid[2]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[2]),
    .slot_req(bank_slot_req[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_lane(bank_rsp_lane[2]),
    .rsp_cfg(bank_rsp_cfg[2]),
    .rsp_cell(bank_rsp_cell[2]),
    .rsp_status(bank_rsp_status[2]),
    .lwr_valid(bank_lwr_valid[2]),
    .lwr_lane(bank_lwr_lane[2]),
    .lwr_addr(bank_lwr_addr[2]),
    .lwr_next(bank_lwr_next[2]),
    .lrd_valid(bank_lrd_valid[2]),
    .lrd_lane(bank_lrd_lane[2]),
    .lrd_entry(bank_lrd_entry[2]),
    .lrd_addr(bank_lrd_addr[2]),
    .notice_waiting(bank_notice_waiting[2]),
    .notice_valid(bank_notice_valid[2]),
    .notice_index(bank_notice_index[2]),
    .notice_head(bank_notice_head[2]),
    .notice_tail(bank_notice_tail[2]),
    .notice_length(bank_notice_length[2]),
    .notice_nonempty(bank_notice_nonempty[2]),
    .notice_bad(bank_notice_bad[2])
  );

  qdm_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .tick(tick),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cmd_lane(cmd_lane[3]),
    .cmd_index(cmd_index[3]),
    .cmd_cell(cmd_cell[3]),
    .slot_grant(slot_grant[3]),
    .lrsp_valid(lrsp_valid[3]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[3]),
    .fix_valid(fix_valid[3]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[3]),
    .slot_req(bank_slot_req[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_lane(bank_rsp_lane[3]),
    .rsp_cfg(bank_rsp_cfg[3]),
    .rsp_cell(bank_rsp_cell[3]),
    .rsp_status(bank_rsp_status[3]),
    .lwr_valid(bank_lwr_valid[3]),
    .lwr_lane(bank_lwr_lane[3]),
    .lwr_addr(bank_lwr_addr[3]),
    .lwr_next(bank_lwr_next[3]),
    .lrd_valid(bank_lrd_valid[3]),
    .lrd_lane(bank_lrd_lane[3]),
    .lrd_entry(bank_lrd_entry[3]),
    .lrd_addr(bank_lrd_addr[3]),
    .notice_waiting(bank_notice_waiting[3]),
    .notice_valid(bank_notice_valid[3]),
    .notice_index(bank_notice_index[3]),
    .notice_head(bank_notice_head[3]),
    .notice_tail(bank_notice_tail[3]),
    .notice_length(bank_notice_length[3]),
    .notice_nonempty(bank_notice_nonempty[3]),
    .notice_bad(bank_notice_bad[3])
  );

  qdm_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[4]),
    .scan_out(bank_scan_out[4]),
    .tick(tick),
    .cmd_valid(cmd_valid[4]),
    .cmd_op(cmd_op[4]),
    .cmd_lane(cmd_lane[4]),
    .cmd_index(cmd_index[4]),
    .cmd_cell(cmd_cell[4]),
    .slot_grant(slot_grant[4]),
    .lrsp_valid(lrsp_valid[4]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[4]),
    .fix_valid(fix_valid[4]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[4]),
    .slot_req(bank_slot_req[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_lane(bank_rsp_lane[4]),
    .rsp_cfg(bank_rsp_cfg[4]),
    .rsp_cell(bank_rsp_cell[4]),
    .rsp_status(bank_rsp_status[4]),
    .lwr_valid(bank_lwr_valid[4]),
    .lwr_lane(bank_lwr_lane[4]),
    .lwr_addr(bank_lwr_addr[4]),
    .lwr_next(bank_lwr_next[4]),
    .lrd_valid(bank_lrd_valid[4]),
    .lrd_lane(bank_lrd_lane[4]),
    .lrd_entry(bank_lrd_entry[4]),
    .lrd_addr(bank_lrd_addr[4]),
    .notice_waiting(bank_notice_waiting[4]),
    .notice_valid(bank_notice_valid[4]),
    .notice_index(bank_notice_index[4]),
    .notice_head(bank_notice_head[4]),
    .notice_tail(bank_notice_tail[4]),
    .notice_length(bank_notice_length[4]),
    .notice_nonempty(bank_notice_nonempty[4]),
    .notice_bad(bank_notice_bad[4])
  );

  qdm_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[5]),
    .scan_out(bank_scan_out[5]),
    .tick(tick),
    .cmd_valid(cmd_valid[5]),
    .cmd_op(cmd_op[5]),
    .cmd_lane(cmd_lane[5]),
    .cmd_index(cmd_index[5]),
    .cmd_cell(cmd_cell[5]),
    .slot_grant(slot_grant[5]),
    .lrsp_valid(lrsp_valid[5]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[5]),
    .fix_valid(fix_valid[5]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[5]),
    .slot_req(bank_slot_req[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_lane(bank_rsp_lane[5]),
    .rsp_cfg(bank_rsp_cfg[5]),
    .rsp_cell(bank_rsp_cell[5]),
    .rsp_status(bank_rsp_status[5]),
    .lwr_valid(bank_lwr_valid[5]),
    .lwr_lane(bank_lwr_lane[5]),
    .lwr_addr(bank_lwr_addr[5]),
    .lwr_next(bank_lwr_next[5]),
    .lrd_valid(bank_lrd_valid[5]),
    .lrd_lane(bank_lrd_lane[5]),
    .lrd_entry(bank_lrd_entry[5]),
    .lrd_addr(bank_lrd_addr[5]),
    .notice_waiting(bank_notice_waiting[5]),
    .notice_valid(bank_notice_valid[5]),
    .notice_index(bank_notice_index[5]),
    .notice_head(bank_notice_head[5]),
    .notice_tail(bank_notice_tail[5]),
    .notice_length(bank_notice_length[5]),
    .notice_nonempty(bank_notice_nonempty[5]),
    .notice_bad(bank_notice_bad[5])
  );

  qdm_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[6]),
    .scan_out(bank_scan_out[6]),
    .tick(tick),
    .cmd_valid(cmd_valid[6]),
    .cmd_op(cmd_op[6]),
    .cmd_lane(cmd_lane[6]),
    .cmd_index(cmd_index[6]),
    .cmd_cell(cmd_cell[6]),
    .slot_grant(slot_grant[6]),
    .lrsp_valid(lrsp_valid[6]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[6]),
    .fix_valid(fix_valid[6]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[6]),
    .slot_req(bank_slot_req[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_lane(bank_rsp_lane[6]),
    .rsp_cfg(bank_rsp_cfg[6]),
    .rsp_cell(bank_rsp_cell[6]),
    .rsp_status(bank_rsp_status[6]),
    .lwr_valid(bank_lwr_valid[6]),
    .lwr_lane(bank_lwr_lane[6]),
    .lwr_addr(bank_lwr_addr[6]),
    .lwr_next(bank_lwr_next[6]),
    .lrd_valid(bank_lrd_valid[6]),
    .lrd_lane(bank_lrd_lane[6]),
    .lrd_entry(bank_lrd_entry[6]),
    .lrd_addr(bank_lrd_addr[6]),
    .notice_waiting(bank_notice_waiting[6]),
    .notice_valid(bank_notice_valid[6]),
    .notice_index(bank_notice_index[6]),
    .notice_head(bank_notice_head[6]),
    .notice_tail(bank_notice_tail[6]),
    .notice_length(bank_notice_length[6]),
    .notice_nonempty(bank_notice_nonempty[6]),
    .notice_bad(bank_notice_bad[6])
  );

  qdm_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[7]),
    .scan_out(bank_scan_out[7]),
    .tick(tick),
    .cmd_valid(cmd_valid[7]),
    .cmd_op(cmd_op[7]),
    .cmd_lane(cmd_lane[7]),
    .cmd_index(cmd_index[7]),
    .cmd_cell(cmd_cell[7]),
    .slot_grant(slot_grant[7]),
    .lrsp_valid(lrsp_valid[7]),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant[7]),
    .fix_valid(fix_valid[7]),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(bank_ready[7]),
    .slot_req(bank_slot_req[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_lane(bank_rsp_lane[7]),
    .rsp_cfg(bank_rsp_cfg[7]),
    .rsp_cell(bank_rsp_cell[7]),
    .rsp_status(bank_rsp_status[7]),
    .lwr_valid(bank_lwr_valid[7]),
    .lwr_lane(bank_lwr_lane[7]),
    .lwr_addr(bank_lwr_addr[7]),
    .lwr_next(bank_lwr_next[7]),
    .lrd_valid(bank_lrd_valid[7]),
    .lrd_lane(bank_lrd_lane[7]),
    .lrd_entry(bank_lrd_entry[7]),
    .lrd_addr(bank_lrd_addr[7]),
    .notice_waiting(bank_notice_waiting[7]),
    .notice_valid(bank_notice_valid[7]),
    .notice_index(bank_notice_index[7]),
    .notice_head(bank_notice_head[7]),
    .notice_tail(bank_notice_tail[7]),
    .notice_length(bank_notice_length[7]),
    .notice_nonempty(bank_notice_nonempty[7]),
    .notice_bad(bank_notice_bad[7])
  );

  // relay and egress of dequeue and configuration answers
  localparam int RSP_WIDTH = 4 + CELL_WIDTH;

  logic [BANKS-1:0][RSP_WIDTH-1:0] bank_rsp_data;
  logic [LANES-1:0] rsp_relay_valid;
  logic [LANES-1:0][RSP_WIDTH-1:0] rsp_relay_data;
  logic rsp_relay_cfg;

  for (genvar b = 0; b < BANKS; b++) begin : g_rsp_bank
    assign bank_rsp_data[b] = {bank_rsp_status[b], bank_rsp_cell[b]};
  end

  qdm_response_relay #(
    .WIDTH(RSP_WIDTH)
  ) u_rsp_relay (
    .clk(clk),
    .reset_n(reset_n),
    .bank_valid(bank_rsp_valid),
    .bank_lane(bank_rsp_lane),
    .bank_cfg(bank_rsp_cfg),
    .bank_data(bank_rsp_data),
    .relay_valid(rsp_relay_valid),
    .relay_data(rsp_relay_data),
    .relay_cfg(rsp_relay_cfg)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rsp_valid_register <= '0;
    end else begin
      rsp_valid_register <= rsp_relay_valid & {LANES{reset_n}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rsp
    always_ff @(posedge clk) begin
      rsp_cell[lane*CELL_WIDTH +: CELL_WIDTH] <= rsp_relay_data[lane][CELL_WIDTH-1:0];
      rsp_status[lane*4 +: 4] <= rsp_relay_data[lane][CELL_WIDTH +: 4];
    end
  end

  always_ff @(posedge clk) begin
    rsp_cfg <= rsp_relay_cfg;
  end

  // relay and egress of link writes
  localparam int LWR_WIDTH = 2 * CELL_WIDTH;

  logic [BANKS-1:0][LWR_WIDTH-1:0] bank_lwr_data;
  logic [LANES-1:0] lwr_relay_valid;
  logic [LANES-1:0][LWR_WIDTH-1:0] lwr_relay_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_lwr_bank
    assign bank_lwr_data[b] = {bank_lwr_next[b], bank_lwr_addr[b]};
  end

  qdm_lane_merge #(
    .WIDTH(LWR_WIDTH)
  ) u_lwr_merge (
    .clk(clk),
    .reset_n(reset_n),
    .bank_valid(bank_lwr_valid),
    .bank_lane(bank_lwr_lane),
    .bank_data(bank_lwr_data),
    .relay_valid(lwr_relay_valid),
    .relay_data(lwr_relay_data)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lwr_valid_register <= '0;
    end else begin
      lwr_valid_register <= lwr_relay_valid & {LANES{reset_n}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lwr
    always_ff @(posedge clk) begin
      lwr_addr[lane*CELL_WIDTH +: CELL_WIDTH] <= lwr_relay_data[lane][CELL_WIDTH-1:0];
      lwr_next[lane*CELL_WIDTH +: CELL_WIDTH] <= lwr_relay_data[lane][CELL_WIDTH +: CELL_WIDTH];
    end
  end

  // relay of link reads, with the bank number merged in as a constant field
  localparam int LRD_WIDTH = 3 + ENTRY_WIDTH + CELL_WIDTH;

  logic [BANKS-1:0][LRD_WIDTH-1:0] bank_lrd_data;
  logic [LANES-1:0] lrd_relay_valid;
  logic [LANES-1:0][LRD_WIDTH-1:0] lrd_relay_data;
  logic [LANES-1:0][CELL_WIDTH-1:0] lrd_relay_addr;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] lrd_relay_entry;
  logic [LANES-1:0][2:0] lrd_relay_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_lrd_bank
    assign bank_lrd_data[b] = {3'(b), bank_lrd_entry[b], bank_lrd_addr[b]};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lrd_lane
    assign lrd_relay_addr[lane] = lrd_relay_data[lane][CELL_WIDTH-1:0];
    assign lrd_relay_entry[lane] = lrd_relay_data[lane][CELL_WIDTH +: ENTRY_WIDTH];
    assign lrd_relay_bank[lane] = lrd_relay_data[lane][LRD_WIDTH-1 -: 3];
  end

  qdm_lane_merge #(
    .WIDTH(LRD_WIDTH)
  ) u_lrd_merge (
    .clk(clk),
    .reset_n(reset_n),
    .bank_valid(bank_lrd_valid),
    .bank_lane(bank_lrd_lane),
    .bank_data(bank_lrd_data),
    .relay_valid(lrd_relay_valid),
    .relay_data(lrd_relay_data)
  );

  // link-read egress, responses and their return to the banks
  qdm_link_return u_link_return (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(core_reset_n),
    .relay_valid(lrd_relay_valid),
    .relay_addr(lrd_relay_addr),
    .relay_entry(lrd_relay_entry),
    .relay_bank(lrd_relay_bank),
    .answer_valid(rsp_relay_valid),
    .answer_cfg(rsp_relay_cfg),
    .lrd_req_valid(lrd_req_valid_register[LANES-1:0]),
    .lrd_req_addr(lrd_req_addr[LANES*CELL_WIDTH-1:0]),
    .lrd_rsp_valid(lrd_rsp_valid[LANES-1:0]),
    .lrd_rsp_next(lrd_rsp_next[LANES*CELL_WIDTH-1:0]),
    .lrsp_valid(lrsp_valid),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .answer_done(answer_done),
    .read_done(read_done)
  );

  // reconciler, with link-read lane 4 and the credit adjustments
  qdm_reconciler u_reconciler (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(core_reset_n),
    .notice_waiting(bank_notice_waiting),
    .notice_valid(bank_notice_valid),
    .notice_index(bank_notice_index),
    .notice_head(bank_notice_head),
    .notice_tail(bank_notice_tail),
    .notice_length(bank_notice_length),
    .notice_nonempty(bank_notice_nonempty),
    .notice_bad(bank_notice_bad),
    .notice_grant(notice_grant),
    .fix_valid(fix_valid),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .lrd_req_valid(lrd_req_valid_register[LANES]),
    .lrd_req_addr(lrd_req_addr[LANES*CELL_WIDTH +: CELL_WIDTH]),
    .lrd_rsp_valid(lrd_rsp_valid[LANES]),
    .lrd_rsp_next(lrd_rsp_next[LANES*CELL_WIDTH +: CELL_WIDTH]),
    .cadj_valid(cadj_valid_register),
    .cadj_qid(cadj_qid),
    .cadj_delta(cadj_delta)
  );

endmodule
