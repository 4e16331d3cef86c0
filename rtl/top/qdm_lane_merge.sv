module qdm_lane_merge
  import qdm_pkg::*;
#(
  parameter int WIDTH = 17
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][1:0] bank_lane,
  input  logic [BANKS-1:0][WIDTH-1:0] bank_data,
  output logic [LANES-1:0] relay_valid,
  output logic [LANES-1:0][WIDTH-1:0] relay_data
);

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][WIDTH-1:0] lane_data;

  qdm_lane_select #(
    .WIDTH(WIDTH)
  ) u_select (
    .bank_valid(bank_valid),
    .bank_lane(bank_lane),
    .bank_data(bank_data),
    .lane_valid(lane_valid),
    .lane_data(lane_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    relay_data <= lane_data;
  end

endmodule
