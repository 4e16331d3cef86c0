module qdm_response_relay
  import qdm_pkg::*;
#(
  parameter int WIDTH = 21,
  parameter int POINTER_WIDTH = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][1:0] bank_lane,
  input  logic [BANKS-1:0] bank_cfg,
  input  logic [BANKS-1:0][WIDTH-1:0] bank_data,
  output logic [LANES-1:0] relay_valid,
  output logic [LANES-1:0][WIDTH-1:0] relay_data,
  output logic relay_cfg
);

  // dequeue answers, at most one bank per lane in any cycle
  logic [BANKS-1:0] bank_answer;
  logic [LANES-1:0] answer_valid;
  logic [LANES-1:0][WIDTH-1:0] answer_data;

  assign bank_answer = bank_valid & ~bank_cfg;

  qdm_lane_select #(
    .WIDTH(WIDTH)
  ) u_answers (
    .bank_valid(bank_answer),
    .bank_lane(bank_lane),
    .bank_data(bank_data),
    .lane_valid(answer_valid),
    .lane_data(answer_data)
  );

  // configuration answers, at most one in any cycle
  logic config_valid;
  logic [WIDTH-1:0] config_data;

  always_comb begin
    config_valid = 1'b0;
    config_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      config_valid = config_valid || (bank_valid[b] && bank_cfg[b]);
      config_data = config_data | ({WIDTH{bank_valid[b] && bank_cfg[b]}} & bank_data[b]);
    end
  end

  // A configuration answer can meet a dequeue answer on response lane 0, so it waits here for a cycle in
  // which lane 0 carries no dequeue answer. Every granted beat holds deq_ready[0] low for one cycle,
  // which frees such a cycle soon after, so the queue never holds more than a few answers.
  logic config_pop;
  logic [WIDTH-1:0] config_head;

  qdm_fifo #(
    .WIDTH(WIDTH),
    .POINTER_WIDTH(POINTER_WIDTH)
  ) u_config_answers (
    .clk(clk),
    .reset_n(reset_n),
    .push(config_valid),
    .push_data(config_data),
    .pop_request(!answer_valid[0]),
    .pop(config_pop),
    .head(config_head)
  );

  // relay registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= answer_valid | {{(LANES-1){1'b0}}, config_pop};
    end
  end

  always_ff @(posedge clk) begin
    relay_data[LANES-1:1] <= answer_data[LANES-1:1];
    relay_data[0] <= config_pop ? config_head : answer_data[0];
    relay_cfg <= config_pop;
  end

endmodule
