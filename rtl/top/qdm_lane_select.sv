module qdm_lane_select
  import qdm_pkg::*;
#(
  parameter int WIDTH = 17
) (
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][1:0] bank_lane,
  input  logic [BANKS-1:0][WIDTH-1:0] bank_data,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][WIDTH-1:0] lane_data
);

  // at most one bank drives a lane in any cycle, so the merge is an or
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0] select;
    logic [WIDTH-1:0] merged;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign select[b] = bank_valid[b] && bank_lane[b] == 2'(lane);
    end

    always_comb begin
      merged = '0;
      for (int b = 0; b < BANKS; b++) begin
        merged = merged | ({WIDTH{select[b]}} & bank_data[b]);
      end
    end

    assign lane_valid[lane] = |select;
    assign lane_data[lane] = merged;
  end

endmodule
