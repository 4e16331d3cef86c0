module qdm_bank_input
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
#(
  parameter int PROFILES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [1:0] cmd_lane,
  input  logic [INDEX_WIDTH-1:0] cmd_index,
  input  logic [CELL_WIDTH-1:0] cmd_cell,
  input  logic slot_grant,
  input  logic notice_grant,
  input  logic fix_valid,
  input  logic [INDEX_WIDTH-1:0] fix_index,
  input  logic [LENGTH_WIDTH-1:0] fix_count,
  input  logic fix_fail,
  input  logic notice_any,
  input  logic [INDEX_WIDTH-1:0] notice_first,
  input  logic notice_flagging,
  input  logic notice_sent,
  input  logic flush_waiting,
  input  logic [INDEX_WIDTH-1:0] flush_index,
  output operation_t issue,
  output logic notice_take,
  output logic flush_take,
  output logic slot_req,
  output logic notice_waiting
);

  // forced scrub is asked for early enough to land inside 32,768 cycles
  localparam int SCRUB_INTERVAL = 32768;
  localparam int SCRUB_MARGIN = 64;
  localparam logic [14:0] SCRUB_DUE = 15'(SCRUB_INTERVAL - SCRUB_MARGIN);

  // The entry offered for a flush scrub asks for a slot once it has been offered this many
  // cycles. Rated traffic, and dequeue bursts with idle slots between them, write their entries
  // well within that, so the slot stays a backstop.
  localparam logic [6:0] FLUSH_DUE = 7'd127;

  // bank input register
  logic command_valid;
  logic [1:0] command_op;
  logic [1:0] command_lane;
  logic [INDEX_WIDTH-1:0] command_index;
  logic [CELL_WIDTH-1:0] command_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    command_lane <= cmd_lane;
    command_index <= cmd_index;
    command_cell <= cmd_cell;
  end

  // fix holding
  logic fix_held;
  logic [INDEX_WIDTH-1:0] fix_held_index;
  logic [LENGTH_WIDTH-1:0] fix_held_count;
  logic fix_held_fail;

  always_ff @(posedge clk) begin
    if (fix_valid) begin
      fix_held_index <= fix_index;
      fix_held_count <= fix_count;
      fix_held_fail <= fix_fail;
    end
  end

  // notice grant edge
  logic grant_now;
  logic grant_before;
  logic notice_owed;
  logic notice_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_now <= 1'b0;
      grant_before <= 1'b0;
    end else begin
      grant_now <= notice_grant;
      grant_before <= grant_now;
    end
  end

  // scrub pointer and forced-slot counter
  logic [INDEX_WIDTH-1:0] scrub_index;
  logic [14:0] scrub_age;
  logic scrub_due;

  // age of the resolved entry offered for a flush scrub
  logic [6:0] flush_age;
  logic flush_due;

  assign flush_due = flush_age >= FLUSH_DUE;

  // own work in a slot no command takes
  // The work is chosen without the slot, to keep ready and command_valid off the index.
  // A flush scrub is a scrub of the queue parked in a resolved entry, which writes that
  // entry's row at execute.
  logic slot_free;
  logic want_notice;
  logic want_flush;
  logic take_fix;
  logic take_notice;
  logic take_scrub;
  logic take_flush;

  assign slot_free = ready && !command_valid;
  assign want_notice = !fix_held && notice_owed && !notice_flagging;
  assign want_flush = !fix_held && !want_notice && !scrub_due && flush_waiting;
  assign take_fix = slot_free && fix_held;
  assign take_notice = slot_free && want_notice;
  assign take_flush = slot_free && want_flush;
  assign take_scrub = slot_free && !fix_held && !want_notice && !want_flush;
  assign notice_take = take_notice;
  assign flush_take = take_flush;

  // command decode
  logic [3:0] opcode;
  logic [PROFILE_WIDTH-1:0] new_profile;
  logic argument_ok;
  logic profile_ok;
  logic is_enqueue;
  logic is_dequeue;
  logic is_config;

  assign opcode = command_cell[16:13];
  assign new_profile = command_cell[PROFILE_WIDTH-1:0];
  assign argument_ok = 32'(command_index) < PROFILES;
  assign profile_ok = 32'(new_profile) < PROFILES;
  assign is_enqueue = command_op == OP_ENQUEUE;
  assign is_dequeue = command_op == OP_DEQUEUE;
  assign is_config = command_op == OP_CONFIG;

  operation_t command;
  logic command_ok;

  always_comb begin
    command = '0;
    command.enqueue = is_enqueue;
    command.dequeue = is_dequeue;
    command.read_queue = is_config && opcode == CFG_READ_QUEUE;
    command.set_profile = is_config && opcode == CFG_SET_QUEUE_PROFILE && profile_ok;
    command.reset_queue = is_config && opcode == CFG_RESET_QUEUE;
    command.inject = is_config && opcode == CFG_INJECT_ERROR;
    command.read_profile = is_config && opcode == CFG_READ_PROFILE && argument_ok;
    command.write_rate = is_config && opcode == CFG_WRITE_RATE && argument_ok;
    command.write_burst = is_config && opcode == CFG_WRITE_BURST && argument_ok;
    command.config_error = is_config && !command.read_queue && !command.set_profile && !command.reset_queue
                           && !command.inject && !command.read_profile && !command.write_rate && !command.write_burst;
    command.live = command.enqueue || command.dequeue || command.read_queue || command.set_profile
                   || command.reset_queue || command.inject;
    command.lane = command_lane;
    command.index = command_index;
    command.payload = {1'b0, command_cell};
  end

  assign command_ok = ready && (is_enqueue || is_dequeue || is_config);

  operation_t own;

  always_comb begin
    own = '0;
    own.live = take_fix || take_notice || take_scrub || take_flush;
    own.fix = take_fix;
    own.notice = take_notice;
    own.fix_fail = fix_held_fail;
    if (take_fix) begin
      own.payload = fix_held_count;
    end
    if (fix_held) begin
      own.index = fix_held_index;
    end else if (want_notice) begin
      own.index = notice_first;
    end else if (want_flush) begin
      own.index = flush_index;
    end else begin
      own.index = scrub_index;
    end
  end

  assign issue = command_valid ? (command_ok ? command : '0) : own;

  // own work state
  logic fix_held_next;
  logic notice_owed_next;
  logic notice_busy_next;
  logic [14:0] scrub_age_next;
  logic [6:0] flush_age_next;

  assign fix_held_next = fix_valid || (fix_held && !take_fix);
  assign notice_owed_next = (notice_owed && !take_notice) || (grant_now && !grant_before && notice_any && !notice_busy);
  assign notice_busy_next = (notice_busy || take_notice) && !notice_sent;
  assign scrub_age_next = take_scrub ? 15'd0 : (scrub_due ? scrub_age : scrub_age + 15'd1);
  assign flush_age_next = (!flush_waiting || take_flush) ? 7'd0 : (flush_due ? flush_age : flush_age + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_held <= 1'b0;
      notice_owed <= 1'b0;
      notice_busy <= 1'b0;
      scrub_index <= '0;
      scrub_age <= '0;
      scrub_due <= 1'b0;
      flush_age <= '0;
      slot_req <= 1'b0;
      notice_waiting <= 1'b0;
    end else begin
      fix_held <= fix_held_next;
      notice_owed <= notice_owed_next;
      notice_busy <= notice_busy_next;
      if (take_scrub) begin
        scrub_index <= scrub_index + 1'b1;
      end
      scrub_age <= scrub_age_next;
      // registered, because it steers the index of the own work
      scrub_due <= scrub_age_next >= SCRUB_DUE;
      flush_age <= flush_age_next;
      // drop the request on the grant itself, because the steer looks again one cycle later
      slot_req <= (fix_held_next || notice_owed_next || scrub_age_next >= SCRUB_DUE || flush_age_next >= FLUSH_DUE)
                  && !slot_grant;
      notice_waiting <= notice_any && !fix_held_next && !notice_owed_next && !notice_busy_next;
    end
  end

endmodule
