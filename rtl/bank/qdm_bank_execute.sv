module qdm_bank_execute
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  operation_t refill_operation,
  input  logic refill_match_ahead1,
  input  logic refill_dequeue_ahead2,
  input  descriptor_t refill_descriptor,
  input  logic [RATE_WIDTH-1:0] refill_rate,
  input  logic [BURST_WIDTH-1:0] refill_burst,
  input  logic [20:0] refill_value,
  input  logic [20:0] refill_value_ahead1,
  input  logic [TIME_WIDTH-1:0] refill_now,
  input  logic refill_waiting,
  input  logic refill_refills,
  input  logic refill_repair,
  input  logic refill_notice,
  input  logic walk_rewalk,
  input  event_t events,
  input  logic [ENTRY_WIDTH-1:0] entry_next,
  output logic allocate,
  output logic execute_live,
  output logic [INDEX_WIDTH-1:0] execute_index,
  output logic [12:0] execute_payload,
  output descriptor_t execute_descriptor,
  output logic [6:0] execute_check,
  output logic execute_sampled,
  output logic execute_dequeue_done,
  output logic [1:0] execute_now,
  output logic execute_allocate,
  output logic execute_supersede,
  output logic [ENTRY_WIDTH-1:0] execute_old_entry,
  output logic execute_inject,
  output logic execute_write_rate,
  output logic execute_write_burst,
  output logic execute_fix,
  output logic execute_notice,
  output descriptor_t history1_descriptor,
  output descriptor_t history2_descriptor,
  output descriptor_t history3_descriptor,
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
  output logic notice_valid,
  output logic [INDEX_WIDTH-1:0] notice_index,
  output logic [CELL_WIDTH-1:0] notice_head,
  output logic [CELL_WIDTH-1:0] notice_tail,
  output logic [LENGTH_WIDTH-1:0] notice_length,
  output logic notice_nonempty,
  output logic notice_bad
);

  operation_t operation;

  assign operation = refill_operation;

  // forward select of the result one ahead
  descriptor_t current;
  logic [20:0] refill;

  assign current = refill_match_ahead1 ? execute_descriptor : refill_descriptor;
  assign refill = (refill_match_ahead1 && execute_sampled) ? refill_value_ahead1 : refill_value;

  // dequeue checks, taken from both sources before the select to keep the charge early
  function automatic logic [6:0] checks(input logic failed, input logic paused, input logic [PROFILE_WIDTH-1:0] profile,
                                        input logic nonempty, input logic [LENGTH_WIDTH-1:0] length);
    logic [6:0] result;
    result[0] = failed;
    result[1] = paused;
    result[2] = profile == PROFILE_LOST;
    result[3] = !nonempty;
    result[4] = length[LENGTH_WIDTH-1:1] == '0;
    result[5] = length == LENGTH_WIDTH'(2);
    result[6] = length[LENGTH_WIDTH-1:1] != '0 && length != LENGTH_WIDTH'(2);
    return result;
  endfunction

  logic [6:0] check_ahead;
  logic [6:0] check_refill;
  logic [6:0] check;

  assign check_ahead = checks(execute_descriptor.failed, execute_descriptor.paused, execute_descriptor.profile,
                              execute_descriptor.nonempty, execute_descriptor.length);
  assign check_refill = checks(refill_descriptor.failed, refill_descriptor.paused, refill_descriptor.profile,
                               refill_descriptor.nonempty, refill_descriptor.length);
  assign check = refill_match_ahead1 ? check_ahead : check_refill;

  // a dequeue of the queue one or two ahead that was not RETRY gives RETRY before every other
  // check, since only such a dequeue can leave the head waiting after prepare. A waiting head or
  // short entries, found in prepare, give RETRY after the other checks.
  logic dequeue_ahead;
  logic refused;
  logic retry;
  logic dequeue_ok;
  logic last;
  logic single;
  logic linked;
  logic refills;
  logic [2:0] dequeue_status;

  assign dequeue_ahead = refill_dequeue_ahead2 || (refill_match_ahead1 && execute_dequeue_done);
  assign refused = check[0] || check[1] || check[2] || check[3];
  assign retry = operation.dequeue && (dequeue_ahead || (!refused && refill_waiting));
  assign dequeue_ok = operation.dequeue && !dequeue_ahead && !refused && !refill_waiting;
  assign last = check[4];
  assign single = check[5];
  assign linked = check[6];
  assign allocate = dequeue_ok && linked;

  always_comb begin
    if (dequeue_ahead) begin
      dequeue_status = STATUS_RETRY;
    end else if (check[0]) begin
      dequeue_status = STATUS_FAILED;
    end else if (check[1]) begin
      dequeue_status = STATUS_PAUSED;
    end else if (check[2]) begin
      dequeue_status = STATUS_NOPROFILE;
    end else if (check[3]) begin
      dequeue_status = STATUS_EMPTY;
    end else if (refill_waiting) begin
      dequeue_status = STATUS_RETRY;
    end else if (last) begin
      dequeue_status = STATUS_LAST;
    end else begin
      dequeue_status = STATUS_OK;
    end
  end

  // credit
  logic [CREDIT_WIDTH-1:0] credit_sum;
  logic reset_ok;
  logic head_unknown;
  logic inject_ok;
  logic zero;
  logic sampled;

  qdm_credit_add u_credit_add (
    .credit(current.credit),
    .refill(refill),
    .charge(dequeue_ok),
    .burst(refill_burst),
    .credit_next(credit_sum)
  );

  assign head_unknown = current.pending;
  assign reset_ok = operation.reset_queue && !current.paused && !head_unknown;
  assign inject_ok = operation.inject && !current.parked;
  assign zero = operation.set_profile || reset_ok;

  // a second error found in the queue under walk keeps it paused after the fix, including one
  // acted on by the operation just ahead or by the fix itself
  logic walk_again;

  assign walk_again = walk_rewalk || (execute_notice && execute_index == operation.index) || refill_notice;
  assign refills = refill_refills && !retry;
  assign sampled = refills || refill_repair;

  // descriptor update
  logic [CELL_WIDTH-1:0] enqueued_cell;
  descriptor_t updated;
  descriptor_t result;

  assign enqueued_cell = operation.payload[CELL_WIDTH-1:0];

  always_comb begin
    updated = current;
    if (zero) begin
      updated.credit = '0;
    end else if (refills) begin
      updated.credit = credit_sum;
    end
    if (sampled) begin
      updated.ts = refill_now;
    end
    if (operation.set_profile) begin
      updated.profile = operation.payload[PROFILE_WIDTH-1:0];
    end
    // the length always grows, so a length kept for reconciliation counts the cell
    if (operation.enqueue) begin
      updated.tail = enqueued_cell;
      updated.nonempty = 1'b1;
      updated.length = current.length + 1'b1;
      if (!current.nonempty) begin
        updated.head = enqueued_cell;
      end
    end
    if (dequeue_ok) begin
      if (last) begin
        updated.nonempty = 1'b0;
        updated.length = '0;
        updated.head = '0;
        updated.tail = '0;
      end else begin
        updated.length = current.length - 1'b1;
      end
      if (single) begin
        updated.head = current.tail;
      end
      if (linked) begin
        updated.pending = 1'b1;
        updated.parked = 1'b1;
        updated.entry = entry_next;
      end
    end
    // a failed queue under notice drops the list enqueued since its pointers were lost
    if (operation.notice) begin
      updated.length = '0;
      updated.paused = 1'b1;
      if (current.failed) begin
        updated.nonempty = 1'b0;
        updated.head = '0;
        updated.tail = '0;
      end
    end
    // a failing fix keeps the list so that cells enqueued during the walk stay readable
    if (operation.fix) begin
      if (operation.fix_fail) begin
        updated.failed = 1'b1;
      end else begin
        updated.length = current.length + operation.payload;
      end
      updated.paused = walk_again;
    end
    if (reset_ok) begin
      updated.head = '0;
      updated.tail = '0;
      updated.length = '0;
      updated.nonempty = 1'b0;
      updated.paused = 1'b0;
      updated.failed = 1'b0;
    end
    result = resolve(updated, events);
  end

  logic [6:0] pointer_check;

  // a record whose head an arrival still changes goes to its entry, not to the macro, so the
  // check is taken before the arrival to keep it off the select path
  qdm_pointer_check_encode u_pointer_check (
    .head(updated.head),
    .tail(updated.tail),
    .nonempty(updated.nonempty),
    .check(pointer_check)
  );

  // configuration answer
  logic config_answer;
  logic config_error;
  logic [CELL_WIDTH-1:0] field;

  assign config_answer = operation.read_queue || operation.set_profile || operation.reset_queue || operation.inject
                         || operation.read_profile || operation.write_rate || operation.write_burst
                         || operation.config_error;
  assign config_error = operation.config_error || (operation.reset_queue && !reset_ok)
                        || (operation.inject && current.parked)
                        || (operation.read_queue && operation.payload[2:0] == 3'd0 && head_unknown);

  always_comb begin
    field = '0;
    if (operation.read_queue) begin
      case (operation.payload[2:0])
        3'd0: field = current.head;
        3'd1: field = current.tail;
        3'd2: field = current.length[CELL_WIDTH-1:0];
        3'd3: field = {7'd0, current.length[LENGTH_WIDTH-1], current.failed, current.paused, current.nonempty,
                       current.profile};
        3'd4: field = current.credit[21:5];
        3'd5: field = {12'd0, current.credit[4:0]};
        3'd6: field = current.ts[23:7];
        default: field = {10'd0, current.ts[6:0]};
      endcase
    end
    if (operation.read_profile) begin
      field = operation.payload[0] ? {6'd0, refill_burst} : {5'd0, refill_rate};
    end
  end

  // execute register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_live <= 1'b0;
      execute_allocate <= 1'b0;
      execute_supersede <= 1'b0;
      execute_inject <= 1'b0;
      execute_write_rate <= 1'b0;
      execute_write_burst <= 1'b0;
      execute_fix <= 1'b0;
      execute_notice <= 1'b0;
      execute_dequeue_done <= 1'b0;
    end else begin
      execute_live <= operation.live;
      execute_allocate <= allocate;
      execute_supersede <= allocate && current.parked;
      execute_inject <= inject_ok;
      execute_write_rate <= operation.write_rate;
      execute_write_burst <= operation.write_burst;
      execute_fix <= operation.fix;
      execute_notice <= refill_notice && operation.live;
      execute_dequeue_done <= operation.dequeue && !retry;
    end
  end

  always_ff @(posedge clk) begin
    execute_index <= operation.index;
    execute_payload <= operation.payload[12:0];
    execute_descriptor <= result;
    execute_check <= pointer_check;
    execute_sampled <= sampled;
    execute_now <= refill_now[1:0];
    execute_old_entry <= current.entry;
    history1_descriptor <= resolve(execute_descriptor, events);
    history2_descriptor <= resolve(history1_descriptor, events);
    history3_descriptor <= resolve(history2_descriptor, events);
  end

  // bank output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      lwr_valid <= 1'b0;
      lrd_valid <= 1'b0;
      notice_valid <= 1'b0;
    end else begin
      rsp_valid <= operation.dequeue || config_answer;
      lwr_valid <= operation.enqueue && current.nonempty;
      lrd_valid <= allocate;
      notice_valid <= operation.notice;
    end
  end

  always_ff @(posedge clk) begin
    rsp_lane <= operation.lane;
    rsp_cfg <= config_answer;
    rsp_cell <= dequeue_ok ? current.head : field;
    rsp_status <= operation.dequeue ? {dequeue_ok && result.credit[CREDIT_WIDTH-1], dequeue_status}
                                     : {1'b0, config_error ? STATUS_ERROR : STATUS_OK};
    lwr_lane <= operation.lane;
    lwr_addr <= current.tail;
    lwr_next <= enqueued_cell;
    lrd_lane <= operation.lane;
    lrd_entry <= entry_next;
    lrd_addr <= current.head;
    notice_index <= operation.index;
    notice_head <= current.head;
    notice_tail <= current.tail;
    notice_length <= current.length;
    notice_nonempty <= current.nonempty;
    notice_bad <= current.failed;
  end

endmodule
