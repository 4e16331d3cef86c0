module qdm_steer
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [2*LANES-1:0] head_valid,
  input  logic [2*LANES-1:0][QID_WIDTH-1:0] head_qid,
  input  logic [LANES-1:0][CELL_WIDTH-1:0] head_cell,
  input  logic head_cfg,
  input  logic [2*LANES-1:0] second_valid,
  input  logic [2*LANES-1:0][2:0] second_bank,
  output logic [2*LANES-1:0] head_taken,
  output logic config_hold,
  output logic slot_hold,
  input  logic [BANKS-1:0] slot_req,
  output logic [BANKS-1:0] cmd_valid,
  output logic [BANKS-1:0][1:0] cmd_op,
  output logic [BANKS-1:0][1:0] cmd_lane,
  output logic [BANKS-1:0][INDEX_WIDTH-1:0] cmd_index,
  output logic [BANKS-1:0][CELL_WIDTH-1:0] cmd_cell,
  output logic [BANKS-1:0] slot_grant
);

  localparam int REQUESTS = 2 * LANES;

  // age order of the held entries, kept in registers so that the grant compares nothing.
  // cross_order[j][i] is set when head j is older than second i. head_order and second_order hold one bit
  // for each lane pair j < i (at i*(i-1)/2 + j), set when head j is older than head i, or second j older
  // than second i.
  localparam int PAIRS = REQUESTS * (REQUESTS - 1) / 2;

  logic [PAIRS-1:0] head_order;
  logic [PAIRS-1:0] second_order;
  logic [REQUESTS-1:0][REQUESTS-1:0] cross_order;

  // head_before[i][j] is set when head j goes before head i, second_before[i][j] when second j does
  logic [REQUESTS-1:0][REQUESTS-1:0] head_before;
  logic [REQUESTS-1:0][REQUESTS-1:0] second_before;

  for (genvar i = 0; i < REQUESTS; i++) begin : g_before
    for (genvar j = 0; j < REQUESTS; j++) begin : g_other
      if (j < i) begin : g_lower
        assign head_before[i][j] = head_order[i*(i-1)/2+j];
        assign second_before[i][j] = !cross_order[i][j];
      end else if (j > i) begin : g_higher
        assign head_before[i][j] = !head_order[j*(j-1)/2+i];
        assign second_before[i][j] = !cross_order[i][j];
      end else begin : g_same
        assign head_before[i][j] = 1'b0;
        assign second_before[i][j] = 1'b0;
      end
    end
  end

  // A head is taken when no older entry wants its bank, where an older entry waiting behind another
  // lane's head also counts. Comparing the banks of lane pairs keeps the taken signal shallow.
  logic [REQUESTS-1:0][REQUESTS-1:0] same_head;
  logic [REQUESTS-1:0][REQUESTS-1:0] same_second;
  logic [REQUESTS-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0][REQUESTS-1:0] grant_by_bank;
  logic [BANKS-1:0] granted;
  logic [BANKS-1:0] slot_force;

  for (genvar i = 0; i < REQUESTS; i++) begin : g_taken
    for (genvar j = 0; j < REQUESTS; j++) begin : g_other
      if (j != i) begin : g_pair
        assign same_head[i][j] = head_valid[j] && head_qid[j][2:0] == head_qid[i][2:0];
        assign same_second[i][j] = second_valid[j] && second_bank[j] == head_qid[i][2:0];
      end else begin : g_same
        assign same_head[i][j] = 1'b0;
        assign same_second[i][j] = 1'b0;
      end
    end

    assign head_taken[i] = head_valid[i] && !slot_force[head_qid[i][2:0]]
                           && !(|(same_head[i] & head_before[i])) && !(|(same_second[i] & second_before[i]));

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign grant[i][bank] = head_taken[i] && head_qid[i][2:0] == 3'(bank);
      assign grant_by_bank[bank][i] = grant[i][bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_granted
    assign granted[bank] = |grant_by_bank[bank];
  end

  // Slot requests are looked at again only after the bank has seen the grant. A bank with no request in
  // this cycle gets its slot at once. Otherwise every port is held for one cycle, never two in a row,
  // which at rated traffic empties the lanes two cycles later. Every waiting bank gets its slot in that
  // cycle, and the grants of a bank with requests still held in the lanes wait for one cycle, so that a
  // backlog cannot hold the slot off.
  logic [BANKS-1:0] slot_req_relay;
  logic [BANKS-1:0][1:0] slot_wait;
  logic [BANKS-1:0] slot_take;
  logic [BANKS-1:0] slot_grant_next;
  logic slot_hold_last;
  logic slot_hold_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_req_relay <= '0;
    end else begin
      slot_req_relay <= slot_req;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot
    assign slot_take[bank] = slot_req_relay[bank] && slot_wait[bank] == 2'd0;
    assign slot_force[bank] = slot_take[bank] && slot_hold_before;
    assign slot_grant_next[bank] = slot_take[bank] && !granted[bank];
  end

  assign slot_hold = |(slot_take & granted) && !slot_hold_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_wait <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (slot_grant_next[bank]) begin
          slot_wait[bank] <= 2'd2;
        end else if (slot_wait[bank] != 2'd0) begin
          slot_wait[bank] <= slot_wait[bank] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_hold_last <= 1'b0;
      slot_hold_before <= 1'b0;
    end else begin
      slot_hold_last <= slot_hold;
      slot_hold_before <= slot_hold_last;
    end
  end

  // order update. A head stays, is replaced by its second or is taken by a new arrival. An arrival is
  // younger than every entry already held, and arrivals of one cycle are ordered by lane.
  logic [REQUESTS-1:0] head_keep;
  logic [REQUESTS-1:0] head_new;
  logic [REQUESTS-1:0] second_keep;

  assign head_keep = head_valid & ~head_taken;
  assign head_new = ~head_keep & ~(head_taken & second_valid);
  assign second_keep = head_keep & second_valid;

  for (genvar i = 0; i < REQUESTS; i++) begin : g_order
    for (genvar j = 0; j < REQUESTS; j++) begin : g_other
      if (j != i) begin : g_pair
        logic head_second;
        logic second_second;
        logic cross_bit;

        assign head_second = cross_order[j][i];
        assign second_second = j < i ? second_order[i*(i-1)/2+j] : !second_order[j*(j-1)/2+i];

        // head j against second i
        always_ff @(posedge clk) begin
          if (head_new[j]) begin
            cross_bit <= !second_keep[i] && j < i;
          end else if (!second_keep[i]) begin
            cross_bit <= 1'b1;
          end else begin
            cross_bit <= head_keep[j] ? head_second : second_second;
          end
        end

        assign cross_order[j][i] = cross_bit;

        if (j < i) begin : g_stored
          logic head_head;
          logic second_head;
          logic head_bit;
          logic second_bit;

          assign head_head = head_before[i][j];
          assign second_head = !cross_order[i][j];

          // head j against head i
          always_ff @(posedge clk) begin
            if (head_new[j]) begin
              head_bit <= head_new[i];
            end else if (head_new[i]) begin
              head_bit <= 1'b1;
            end else if (head_keep[j]) begin
              head_bit <= head_keep[i] ? head_head : head_second;
            end else begin
              head_bit <= head_keep[i] ? second_head : second_second;
            end
          end

          // second j against second i
          always_ff @(posedge clk) begin
            if (!second_keep[j]) begin
              second_bit <= !second_keep[i];
            end else if (!second_keep[i]) begin
              second_bit <= 1'b1;
            end else begin
              second_bit <= second_second;
            end
          end

          assign head_order[i*(i-1)/2+j] = head_bit;
          assign second_order[i*(i-1)/2+j] = second_bit;
        end
      end else begin : g_same
        assign cross_order[j][i] = 1'b0;
      end
    end
  end

  // every granted configuration beat keeps dequeue lane 0 from taking a beat for one cycle, which frees a
  // slot on response lane 0 for its answer
  assign config_hold = head_taken[0] && head_cfg;

  // command fields of the granted request
  logic [BANKS-1:0][1:0] op_next;
  logic [BANKS-1:0][1:0] lane_next;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] index_next;
  logic [BANKS-1:0][CELL_WIDTH-1:0] cell_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    logic [REQUESTS-1:0] oldest;
    logic [LANES-1:0] oldest_enqueue;
    logic [LANES-1:0] oldest_dequeue;

    for (genvar lane = 0; lane < REQUESTS; lane++) begin : g_lane
      assign oldest[lane] = grant[lane][bank];
    end

    assign oldest_enqueue = oldest[LANES-1:0];
    assign oldest_dequeue = oldest[REQUESTS-1:LANES];
    assign op_next[bank] = (|oldest_dequeue) ? OP_DEQUEUE : ((oldest[0] && head_cfg) ? OP_CONFIG : OP_ENQUEUE);
    assign lane_next[bank][0] = oldest_enqueue[1] || oldest_enqueue[3] || oldest_dequeue[1] || oldest_dequeue[3];
    assign lane_next[bank][1] = oldest_enqueue[2] || oldest_enqueue[3] || oldest_dequeue[2] || oldest_dequeue[3];

    for (genvar bit_index = 0; bit_index < INDEX_WIDTH; bit_index++) begin : g_index
      logic [REQUESTS-1:0] term;

      for (genvar lane = 0; lane < REQUESTS; lane++) begin : g_lane
        assign term[lane] = oldest[lane] && head_qid[lane][3+bit_index];
      end

      assign index_next[bank][bit_index] = |term;
    end

    for (genvar bit_index = 0; bit_index < CELL_WIDTH; bit_index++) begin : g_cell
      logic [LANES-1:0] term;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign term[lane] = oldest_enqueue[lane] && head_cell[lane][bit_index];
      end

      assign cell_next[bank][bit_index] = |term;
    end
  end

  // per-bank command registers, wired straight to the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= '0;
      slot_grant <= '0;
    end else begin
      cmd_valid <= granted;
      slot_grant <= slot_grant_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= op_next;
    cmd_lane <= lane_next;
    cmd_index <= index_next;
    cmd_cell <= cell_next;
  end

endmodule
