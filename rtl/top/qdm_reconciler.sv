module qdm_reconciler
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic [BANKS-1:0] notice_waiting,
  input  logic [BANKS-1:0] notice_valid,
  input  logic [BANKS-1:0][INDEX_WIDTH-1:0] notice_index,
  input  logic [BANKS-1:0][CELL_WIDTH-1:0] notice_head,
  input  logic [BANKS-1:0][CELL_WIDTH-1:0] notice_tail,
  input  logic [BANKS-1:0][LENGTH_WIDTH-1:0] notice_length,
  input  logic [BANKS-1:0] notice_nonempty,
  input  logic [BANKS-1:0] notice_bad,
  output logic [BANKS-1:0] notice_grant,
  output logic [BANKS-1:0] fix_valid,
  output logic [INDEX_WIDTH-1:0] fix_index,
  output logic [LENGTH_WIDTH-1:0] fix_count,
  output logic fix_fail,
  output logic lrd_req_valid,
  output logic [CELL_WIDTH-1:0] lrd_req_addr,
  input  logic lrd_rsp_valid,
  input  logic [CELL_WIDTH-1:0] lrd_rsp_next,
  output logic cadj_valid,
  output logic [QID_WIDTH-1:0] cadj_qid,
  output logic [LENGTH_WIDTH:0] cadj_delta
);

  typedef enum logic [2:0] {
    IDLE,
    NOTICE,
    STEP,
    WAIT,
    FIX,
    ADJUST,
    REST
  } state_t;

  state_t state;
  logic [2:0] bank;
  logic [2:0] turn;
  logic [INDEX_WIDTH-1:0] index;
  logic [CELL_WIDTH-1:0] cursor;
  logic [CELL_WIDTH-1:0] tail;
  logic [LENGTH_WIDTH-1:0] length;
  logic [LENGTH_WIDTH-1:0] count;
  logic fail;
  logic rest;

  // relays from the banks, taken only from the bank that was granted
  logic [BANKS-1:0] waiting_relay;
  logic notice_seen;
  logic [INDEX_WIDTH-1:0] seen_index;
  logic [CELL_WIDTH-1:0] seen_head;
  logic [CELL_WIDTH-1:0] seen_tail;
  logic [LENGTH_WIDTH-1:0] seen_length;
  logic seen_nonempty;
  logic seen_bad;

  logic [BANKS-1:0] notice_select;
  logic [INDEX_WIDTH-1:0] merged_index;
  logic [CELL_WIDTH-1:0] merged_head;
  logic [CELL_WIDTH-1:0] merged_tail;
  logic [LENGTH_WIDTH-1:0] merged_length;
  logic merged_nonempty;
  logic merged_bad;

  always_comb begin
    merged_index = '0;
    merged_head = '0;
    merged_tail = '0;
    merged_length = '0;
    merged_nonempty = 1'b0;
    merged_bad = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      notice_select[b] = notice_valid[b] && state == NOTICE && bank == 3'(b);
      merged_index = merged_index | ({INDEX_WIDTH{notice_select[b]}} & notice_index[b]);
      merged_head = merged_head | ({CELL_WIDTH{notice_select[b]}} & notice_head[b]);
      merged_tail = merged_tail | ({CELL_WIDTH{notice_select[b]}} & notice_tail[b]);
      merged_length = merged_length | ({LENGTH_WIDTH{notice_select[b]}} & notice_length[b]);
      merged_nonempty = merged_nonempty || (notice_select[b] && notice_nonempty[b]);
      merged_bad = merged_bad || (notice_select[b] && notice_bad[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_relay <= '0;
      notice_seen <= 1'b0;
    end else begin
      waiting_relay <= notice_waiting;
      notice_seen <= |notice_select;
    end
  end

  always_ff @(posedge clk) begin
    seen_index <= merged_index;
    seen_head <= merged_head;
    seen_tail <= merged_tail;
    seen_length <= merged_length;
    seen_nonempty <= merged_nonempty;
    seen_bad <= merged_bad;
  end

  // link-read response port register of lane 4
  logic response_valid;
  logic [CELL_WIDTH-1:0] response_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lrd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_next <= lrd_rsp_next;
  end

  // round robin over waiting banks
  logic choice_found;
  logic [2:0] choice;

  always_comb begin
    choice_found = 1'b0;
    choice = turn;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (waiting_relay[3'(turn + 3'(offset))]) begin
        choice_found = 1'b1;
        choice = 3'(turn + 3'(offset));
      end
    end
  end

  // walk
  logic at_limit;

  assign at_limit = count > LENGTH_WIDTH'(WALK_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      turn <= '0;
      notice_grant <= '0;
      fix_valid <= '0;
      rest <= 1'b0;
    end else begin
      notice_grant <= '0;
      fix_valid <= '0;
      case (state)
        IDLE: begin
          if (choice_found) begin
            notice_grant[choice] <= 1'b1;
            turn <= choice + 1'b1;
            state <= NOTICE;
          end
        end
        NOTICE: begin
          if (notice_seen) begin
            if (seen_bad || !seen_nonempty || seen_head == seen_tail) begin
              state <= FIX;
            end else begin
              state <= STEP;
            end
          end
        end
        STEP: begin
          if (at_limit) begin
            state <= FIX;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid) begin
            if (response_next == tail) begin
              state <= FIX;
            end else begin
              state <= STEP;
            end
          end
        end
        FIX: begin
          fix_valid[bank] <= 1'b1;
          state <= ADJUST;
        end
        ADJUST: begin
          rest <= 1'b1;
          state <= REST;
        end
        default: begin
          // let the fixed bank's notice_waiting settle before the next poll
          rest <= 1'b0;
          if (!rest) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // link-read request and credit adjustment valid at the pins
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      lrd_req_valid <= 1'b0;
      cadj_valid <= 1'b0;
    end else begin
      lrd_req_valid <= reset_n && state == STEP && !at_limit;
      cadj_valid <= reset_n && state == ADJUST;
    end
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      bank <= choice;
    end
    if (state == NOTICE) begin
      index <= seen_index;
      cursor <= seen_head;
      tail <= seen_tail;
      length <= seen_length;
      fail <= seen_bad;
      count <= (seen_bad || !seen_nonempty) ? '0 : LENGTH_WIDTH'(1);
    end
    if (state == STEP && at_limit) begin
      fail <= 1'b1;
      count <= '0;
    end
    if (state == WAIT && response_valid) begin
      cursor <= response_next;
      count <= count + 1'b1;
    end
  end

  // fix operation and credit adjustment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fix_index <= '0;
      fix_count <= '0;
      fix_fail <= 1'b0;
      lrd_req_addr <= '0;
      cadj_qid <= '0;
      cadj_delta <= '0;
    end else begin
      if (state == FIX) begin
        fix_index <= index;
        fix_count <= count;
        fix_fail <= fail;
      end
      if (state == STEP) begin
        lrd_req_addr <= cursor;
      end
      if (state == ADJUST) begin
        cadj_qid <= {index, bank};
        cadj_delta <= {1'b0, count} - {1'b0, length};
      end
    end
  end

endmodule
