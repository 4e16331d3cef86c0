module qdm_west_ports
  import qdm_pkg::*;
#(
  parameter int DEQUEUE_LIMIT = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic [LANES-1:0] enq_valid,
  output logic [LANES-1:0] enq_ready,
  input  logic [LANES*QID_WIDTH-1:0] enq_qid,
  input  logic [LANES*CELL_WIDTH-1:0] enq_cell,
  input  logic enq_cfg,
  input  logic [LANES-1:0] deq_valid,
  output logic [LANES-1:0] deq_ready,
  input  logic [LANES*QID_WIDTH-1:0] deq_qid,
  input  logic [LANES-1:0] answer_done,
  input  logic [LANES-1:0] read_done,
  input  logic [BANKS-1:0] bank_ready,
  input  logic config_hold,
  input  logic slot_hold,
  input  logic [2*LANES-1:0] head_taken,
  output logic [2*LANES-1:0] head_valid,
  output logic [2*LANES-1:0][QID_WIDTH-1:0] head_qid,
  output logic [LANES-1:0][CELL_WIDTH-1:0] head_cell,
  output logic head_cfg,
  output logic [2*LANES-1:0] second_valid,
  output logic [2*LANES-1:0][2:0] second_bank
);

  localparam int ENQ_WIDTH = QID_WIDTH + CELL_WIDTH;

  // bank ready relay, where a bank counts only after it has been seen not ready since reset
  logic [BANKS-1:0] bank_ready_relay;
  logic [BANKS-1:0] bank_seen_busy;
  logic ports_open;

  always_ff @(posedge clk) begin
    bank_ready_relay <= bank_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_seen_busy <= '0;
      ports_open <= 1'b0;
    end else begin
      bank_seen_busy <= bank_seen_busy | ~bank_ready_relay;
      ports_open <= &(bank_ready_relay & bank_seen_busy);
    end
  end

  // Dequeues outstanding per lane, from acceptance until the end seen at the east edge reaches
  // this register. Each lane's link reads in flight belong to such dequeues, so a limit of
  // DEQUEUE_LIMIT keeps the link-read list of the lane from overflowing at any latency. Ready
  // assumes, as the lane does, that a beat arrives whenever ready is high.
  localparam int COUNT_WIDTH = $clog2(DEQUEUE_LIMIT + 1);

  logic [LANES-1:0] answer_seen;
  logic [LANES-1:0] read_seen;
  logic [LANES-1:0][COUNT_WIDTH-1:0] outstanding;
  logic [LANES-1:0][COUNT_WIDTH-1:0] remaining;
  logic [LANES-1:0] room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_seen <= '0;
      read_seen <= '0;
    end else begin
      answer_seen <= answer_done;
      read_seen <= read_done;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    assign remaining[lane] = outstanding[lane] - COUNT_WIDTH'(answer_seen[lane]) - COUNT_WIDTH'(read_seen[lane]);
    assign room[lane] = remaining[lane] + COUNT_WIDTH'(deq_ready[lane]) < COUNT_WIDTH'(DEQUEUE_LIMIT);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        outstanding[lane] <= '0;
      end else begin
        outstanding[lane] <= remaining[lane] + COUNT_WIDTH'(deq_valid[lane] && deq_ready[lane]);
      end
    end
  end

  logic [2*LANES-1:0] allow;

  always_comb begin
    allow = {2*LANES{ports_open && reset_n && !slot_hold}};
    allow[LANES] = ports_open && reset_n && !slot_hold && !config_hold;
    allow[2*LANES-1:LANES] = allow[2*LANES-1:LANES] & room;
  end

  // enqueue lane 0 also carries the configuration flag
  logic [ENQ_WIDTH:0] lane0_data;

  qdm_port_lane #(
    .WIDTH(ENQ_WIDTH + 1)
  ) u_enq0 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(enq_valid[0]),
    .in_data({enq_cfg, enq_cell[0 +: CELL_WIDTH], enq_qid[0 +: QID_WIDTH]}),
    .in_ready(enq_ready[0]),
    .allow(allow[0]),
    .head_valid(head_valid[0]),
    .head_data(lane0_data),
    .second_valid(second_valid[0]),
    .second_bank(second_bank[0]),
    .head_taken(head_taken[0])
  );

  assign head_cfg = lane0_data[ENQ_WIDTH];
  assign head_cell[0] = lane0_data[QID_WIDTH +: CELL_WIDTH];
  assign head_qid[0] = lane0_data[QID_WIDTH-1:0];

  for (genvar lane = 1; lane < LANES; lane++) begin : g_enq
    logic [ENQ_WIDTH-1:0] data;

    qdm_port_lane #(
      .WIDTH(ENQ_WIDTH)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .port_reset_n(port_reset_n),
      .in_valid(enq_valid[lane]),
      .in_data({enq_cell[lane*CELL_WIDTH +: CELL_WIDTH], enq_qid[lane*QID_WIDTH +: QID_WIDTH]}),
      .in_ready(enq_ready[lane]),
      .allow(allow[lane]),
      .head_valid(head_valid[lane]),
      .head_data(data),
      .second_valid(second_valid[lane]),
      .second_bank(second_bank[lane]),
      .head_taken(head_taken[lane])
    );

    assign head_cell[lane] = data[QID_WIDTH +: CELL_WIDTH];
    assign head_qid[lane] = data[QID_WIDTH-1:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deq
    qdm_port_lane #(
      .WIDTH(QID_WIDTH)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .port_reset_n(port_reset_n),
      .in_valid(deq_valid[lane]),
      .in_data(deq_qid[lane*QID_WIDTH +: QID_WIDTH]),
      .in_ready(deq_ready[lane]),
      .allow(allow[LANES+lane]),
      .head_valid(head_valid[LANES+lane]),
      .head_data(head_qid[LANES+lane]),
      .second_valid(second_valid[LANES+lane]),
      .second_bank(second_bank[LANES+lane]),
      .head_taken(head_taken[LANES+lane])
    );
  end

endmodule
