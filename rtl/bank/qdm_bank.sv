module qdm_bank
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
#(
  parameter int SHAPER_PROFILES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic tick,
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [1:0] cmd_lane,
  input  logic [INDEX_WIDTH-1:0] cmd_index,
  input  logic [CELL_WIDTH-1:0] cmd_cell,
  input  logic slot_grant,
  input  logic [LANES-1:0] lrsp_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry,
  input  logic [LANES*CELL_WIDTH-1:0] lrsp_next,
  input  logic notice_grant,
  input  logic fix_valid,
  input  logic [INDEX_WIDTH-1:0] fix_index,
  input  logic [LENGTH_WIDTH-1:0] fix_count,
  input  logic fix_fail,
  output logic ready,
  output logic slot_req,
  output logic rsp_valid,
  output logic [1:0] rsp_lane,
  output logic rsp_cfg,
  output logic [CELL_WIDTH-1:0] rsp_cell,
  output logic [3:0] rsp_status,
  output logic lwr_valid,
  output logic [1:0] lwr_lane,
  output logic [CELL_WIDTH-1:0] lwr_addr,
  output logic [CELL_WIDTH-1:0] lwr_next,
  output logic lrd_valid,
  output logic [1:0] lrd_lane,
  output logic [ENTRY_WIDTH-1:0] lrd_entry,
  output logic [CELL_WIDTH-1:0] lrd_addr,
  output logic notice_waiting,
  output logic notice_valid,
  output logic [INDEX_WIDTH-1:0] notice_index,
  output logic [CELL_WIDTH-1:0] notice_head,
  output logic [CELL_WIDTH-1:0] notice_tail,
  output logic [LENGTH_WIDTH-1:0] notice_length,
  output logic notice_nonempty,
  output logic notice_bad
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // stage and table signals
  logic [TIME_WIDTH-1:0] now;
  logic init_active;
  logic [6:0] init_row;
  operation_t issue;
  operation_t read_operation;
  operation_t data_operation;
  operation_t correct_operation;
  operation_t prepare_operation;
  operation_t refill_operation;
  logic execute_live;
  logic [INDEX_WIDTH-1:0] execute_index;
  logic [12:0] execute_payload;
  tags_t read_tags;
  tags_t data_tags;
  tags_t correct_tags;
  logic prepare_match_ahead1;
  logic prepare_match_ahead2;
  event_t events;
  logic notice_any;
  logic [INDEX_WIDTH-1:0] notice_first;
  logic notice_take;
  logic execute_notice;
  logic flush_waiting;
  logic flush_take;
  logic [INDEX_WIDTH-1:0] flush_index;
  logic [7:0] read_enable;
  logic [6:0] read_address;
  logic [3:0] read_macro;
  logic [PENDING_ENTRIES-1:0] entry_visible;
  logic [PENDING_ENTRIES*INDEX_WIDTH-1:0] entry_index;
  logic [8*WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] data_word0;
  logic [WORD_BITS-1:0] data_word1;
  descriptor_t execute_descriptor;
  logic [6:0] execute_check;
  logic execute_inject;
  logic rowwrite_valid;
  logic [INDEX_WIDTH-1:0] rowwrite_index;
  logic [DATA_BITS-1:0] rowwrite_data0;
  logic [DATA_BITS-1:0] rowwrite_data1;
  descriptor_t entry_descriptor;
  logic [DATA_BITS-1:0] correct_data0;
  logic [DATA_BITS-1:0] correct_data1;
  logic correct_lost0;
  logic correct_lost1;
  descriptor_t correct_entry;
  descriptor_t history1_descriptor;
  descriptor_t history2_descriptor;
  descriptor_t history3_descriptor;
  descriptor_t prepare_descriptor;
  descriptor_t refill_descriptor;
  logic [RATE_WIDTH-1:0] prepare_rate;
  logic [BURST_WIDTH-1:0] prepare_burst;
  logic [TIME_WIDTH-1:0] prepare_elapsed;
  logic [TIME_WIDTH-1:0] prepare_now;
  logic prepare_waiting;
  logic prepare_refills;
  logic prepare_repair;
  logic prepare_notice;
  logic execute_sampled;
  logic execute_dequeue_done;
  logic [1:0] execute_now;
  logic refill_match_ahead1;
  logic refill_dequeue_ahead2;
  logic [RATE_WIDTH-1:0] refill_rate;
  logic [BURST_WIDTH-1:0] refill_burst;
  logic [20:0] refill_value;
  logic [20:0] refill_value_ahead1;
  logic [TIME_WIDTH-1:0] refill_now;
  logic refill_waiting;
  logic refill_refills;
  logic refill_repair;
  logic refill_notice;
  logic [PENDING_ENTRIES-1:0] entry_busy;
  logic execute_write_rate;
  logic execute_write_burst;
  logic execute_fix;
  logic walk_rewalk;
  logic [ENTRY_WIDTH-1:0] entry_next;
  logic allocate;
  logic execute_allocate;
  logic execute_supersede;
  logic [ENTRY_WIDTH-1:0] execute_old_entry;

  // time and initialisation
  qdm_bank_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .tick(tick),
    .now(now)
  );

  qdm_bank_init u_init (
    .clk(clk),
    .rst_n(rst_n),
    .active(init_active),
    .row(init_row),
    .ready(ready)
  );

  // input register and own work
  qdm_bank_input #(
    .PROFILES(SHAPER_PROFILES)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_lane(cmd_lane),
    .cmd_index(cmd_index),
    .cmd_cell(cmd_cell),
    .slot_grant(slot_grant),
    .notice_grant(notice_grant),
    .fix_valid(fix_valid),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .notice_any(notice_any),
    .notice_first(notice_first),
    .notice_flagging(execute_notice),
    .notice_sent(notice_valid),
    .flush_waiting(flush_waiting),
    .flush_index(flush_index),
    .issue(issue),
    .notice_take(notice_take),
    .flush_take(flush_take),
    .slot_req(slot_req),
    .notice_waiting(notice_waiting)
  );

  // read stage
  qdm_bank_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .ahead_live({execute_live, refill_operation.live, prepare_operation.live,
                 correct_operation.live, data_operation.live, read_operation.live}),
    .ahead_index({execute_index, refill_operation.index, prepare_operation.index,
                  correct_operation.index, data_operation.index, read_operation.index}),
    .entry_visible(entry_visible),
    .entry_index(entry_index),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_operation(read_operation),
    .read_macro(read_macro),
    .read_tags(read_tags)
  );

  // macros and row mux
  qdm_bank_storage u_storage (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .init_active(init_active),
    .init_row(init_row),
    .result_write(execute_live && !execute_descriptor.parked),
    .result_index(execute_index),
    .result_data0({execute_check[1:0], execute_descriptor.failed, execute_descriptor.paused,
                   execute_descriptor.nonempty, execute_descriptor.length, execute_descriptor.tail,
                   execute_descriptor.head}),
    .result_data1({execute_check[6:2], execute_descriptor.profile, execute_descriptor.ts, execute_descriptor.credit}),
    .result_inject(execute_inject),
    .result_flip(execute_payload),
    .rowwrite_valid(rowwrite_valid),
    .rowwrite_index(rowwrite_index),
    .rowwrite_data0(rowwrite_data0),
    .rowwrite_data1(rowwrite_data1)
  );

  qdm_bank_rowmux u_rowmux (
    .clk(clk),
    .rst_n(rst_n),
    .read_operation(read_operation),
    .read_tags(read_tags),
    .read_macro(read_macro),
    .read_data(read_data),
    .data_operation(data_operation),
    .data_tags(data_tags),
    .data_word0(data_word0),
    .data_word1(data_word1)
  );

  // correct stage
  qdm_bank_correct u_correct (
    .clk(clk),
    .rst_n(rst_n),
    .data_operation(data_operation),
    .data_tags(data_tags),
    .data_word0(data_word0),
    .data_word1(data_word1),
    .entry_descriptor(entry_descriptor),
    .events(events),
    .correct_operation(correct_operation),
    .correct_tags(correct_tags),
    .correct_data0(correct_data0),
    .correct_data1(correct_data1),
    .correct_lost0(correct_lost0),
    .correct_lost1(correct_lost1),
    .correct_entry(correct_entry)
  );

  // prepare stage
  qdm_bank_prepare #(
    .PROFILES(SHAPER_PROFILES)
  ) u_prepare (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .correct_operation(correct_operation),
    .correct_tags(correct_tags),
    .correct_data0(correct_data0),
    .correct_data1(correct_data1),
    .correct_lost0(correct_lost0),
    .correct_lost1(correct_lost1),
    .correct_entry(correct_entry),
    .execute_descriptor(execute_descriptor),
    .history1_descriptor(history1_descriptor),
    .history2_descriptor(history2_descriptor),
    .history3_descriptor(history3_descriptor),
    .refill_repair(refill_repair),
    .entry_busy(entry_busy),
    .profile_write(execute_write_rate || execute_write_burst),
    .profile_write_burst(execute_write_burst),
    .profile_write_index(execute_index[PROFILE_WIDTH-1:0]),
    .profile_write_data(execute_payload[RATE_WIDTH-1:0]),
    .events(events),
    .now(now),
    .prepare_operation(prepare_operation),
    .prepare_match_ahead1(prepare_match_ahead1),
    .prepare_match_ahead2(prepare_match_ahead2),
    .prepare_descriptor(prepare_descriptor),
    .prepare_rate(prepare_rate),
    .prepare_burst(prepare_burst),
    .prepare_elapsed(prepare_elapsed),
    .prepare_now(prepare_now),
    .prepare_waiting(prepare_waiting),
    .prepare_refills(prepare_refills),
    .prepare_repair(prepare_repair),
    .prepare_notice(prepare_notice)
  );

  // refill stage
  qdm_bank_refill_stage u_refill (
    .clk(clk),
    .rst_n(rst_n),
    .prepare_operation(prepare_operation),
    .prepare_match_ahead1(prepare_match_ahead1),
    .prepare_match_ahead2(prepare_match_ahead2),
    .prepare_descriptor(prepare_descriptor),
    .prepare_rate(prepare_rate),
    .prepare_burst(prepare_burst),
    .prepare_elapsed(prepare_elapsed),
    .prepare_now(prepare_now),
    .prepare_waiting(prepare_waiting),
    .prepare_refills(prepare_refills),
    .prepare_repair(prepare_repair),
    .prepare_notice(prepare_notice),
    .execute_descriptor(execute_descriptor),
    .execute_sampled(execute_sampled),
    .execute_dequeue_done(execute_dequeue_done),
    .execute_now(execute_now),
    .events(events),
    .refill_operation(refill_operation),
    .refill_match_ahead1(refill_match_ahead1),
    .refill_dequeue_ahead2(refill_dequeue_ahead2),
    .refill_descriptor(refill_descriptor),
    .refill_rate(refill_rate),
    .refill_burst(refill_burst),
    .refill_value(refill_value),
    .refill_value_ahead1(refill_value_ahead1),
    .refill_now(refill_now),
    .refill_waiting(refill_waiting),
    .refill_refills(refill_refills),
    .refill_repair(refill_repair),
    .refill_notice(refill_notice)
  );

  // execute stage and bank outputs
  qdm_bank_execute u_execute (
    .clk(clk),
    .rst_n(rst_n),
    .refill_operation(refill_operation),
    .refill_match_ahead1(refill_match_ahead1),
    .refill_dequeue_ahead2(refill_dequeue_ahead2),
    .refill_descriptor(refill_descriptor),
    .refill_rate(refill_rate),
    .refill_burst(refill_burst),
    .refill_value(refill_value),
    .refill_value_ahead1(refill_value_ahead1),
    .refill_now(refill_now),
    .refill_waiting(refill_waiting),
    .refill_refills(refill_refills),
    .refill_repair(refill_repair),
    .refill_notice(refill_notice),
    .walk_rewalk(walk_rewalk),
    .events(events),
    .entry_next(entry_next),
    .allocate(allocate),
    .execute_live(execute_live),
    .execute_index(execute_index),
    .execute_payload(execute_payload),
    .execute_descriptor(execute_descriptor),
    .execute_check(execute_check),
    .execute_sampled(execute_sampled),
    .execute_dequeue_done(execute_dequeue_done),
    .execute_now(execute_now),
    .execute_allocate(execute_allocate),
    .execute_supersede(execute_supersede),
    .execute_old_entry(execute_old_entry),
    .execute_inject(execute_inject),
    .execute_write_rate(execute_write_rate),
    .execute_write_burst(execute_write_burst),
    .execute_fix(execute_fix),
    .execute_notice(execute_notice),
    .history1_descriptor(history1_descriptor),
    .history2_descriptor(history2_descriptor),
    .history3_descriptor(history3_descriptor),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_cfg(rsp_cfg),
    .rsp_cell(rsp_cell),
    .rsp_status(rsp_status),
    .lwr_valid(lwr_valid),
    .lwr_lane(lwr_lane),
    .lwr_addr(lwr_addr),
    .lwr_next(lwr_next),
    .lrd_valid(lrd_valid),
    .lrd_lane(lrd_lane),
    .lrd_entry(lrd_entry),
    .lrd_addr(lrd_addr),
    .notice_valid(notice_valid),
    .notice_index(notice_index),
    .notice_head(notice_head),
    .notice_tail(notice_tail),
    .notice_length(notice_length),
    .notice_nonempty(notice_nonempty),
    .notice_bad(notice_bad)
  );

  // pending-head table
  qdm_bank_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lrsp_valid(lrsp_valid),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .allocate(allocate),
    .select_entry(data_tags.select_entry),
    .refill_live(refill_operation.live),
    .refill_dequeue(refill_operation.dequeue),
    .refill_index(refill_operation.index),
    .refill_match_ahead1(refill_match_ahead1),
    .refill_parked(refill_descriptor.parked),
    .refill_entry(refill_descriptor.entry),
    .execute_live(execute_live),
    .execute_index(execute_index),
    .execute_descriptor(execute_descriptor),
    .execute_allocate(execute_allocate),
    .execute_supersede(execute_supersede),
    .execute_old_entry(execute_old_entry),
    .flush_take(flush_take),
    .events(events),
    .entry_busy(entry_busy),
    .entry_next(entry_next),
    .entry_visible(entry_visible),
    .entry_index(entry_index),
    .entry_descriptor(entry_descriptor),
    .flush_waiting(flush_waiting),
    .flush_index(flush_index),
    .rowwrite_valid(rowwrite_valid),
    .rowwrite_index(rowwrite_index),
    .rowwrite_data0(rowwrite_data0),
    .rowwrite_data1(rowwrite_data1)
  );

  // notice flags
  qdm_bank_notice u_notice (
    .clk(clk),
    .rst_n(rst_n),
    .set(execute_notice),
    .set_index(execute_index),
    .take(notice_take),
    .take_index(notice_first),
    .walk_end(execute_fix),
    .walk_rewalk(walk_rewalk),
    .notice_any(notice_any),
    .notice_first(notice_first)
  );

endmodule
