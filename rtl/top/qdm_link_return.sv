module qdm_link_return
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic [LANES-1:0] relay_valid,
  input  logic [LANES-1:0][CELL_WIDTH-1:0] relay_addr,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0] relay_entry,
  input  logic [LANES-1:0][2:0] relay_bank,
  output logic [LANES-1:0] lrd_req_valid,
  output logic [LANES*CELL_WIDTH-1:0] lrd_req_addr,
  input  logic [LANES-1:0] lrd_rsp_valid,
  input  logic [LANES*CELL_WIDTH-1:0] lrd_rsp_next,
  output logic [BANKS-1:0][LANES-1:0] lrsp_valid,
  output logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry,
  output logic [LANES*CELL_WIDTH-1:0] lrsp_next
);

  localparam int PAIR_WIDTH = 3 + ENTRY_WIDTH;
  localparam int PAIRS = 1 << PAIR_WIDTH;

  // egress registers at the pins
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      lrd_req_valid <= '0;
    end else begin
      lrd_req_valid <= relay_valid & {LANES{reset_n}};
    end
  end

  always_ff @(posedge clk) begin
    lrd_req_addr <= relay_addr;
  end

  // Outstanding reads of each lane, in issue order, kept as a list through the {bank, entry} pairs. A
  // pair is outstanding at most once, because its entry waits for the answer before it is used again,
  // so one successor per pair holds every lane's order at any latency. An answer with nothing
  // outstanding (left over from before a reset) is dropped.
  logic [PAIR_WIDTH-1:0] successor [PAIRS];
  logic [LANES-1:0][PAIR_WIDTH-1:0] first;
  logic [LANES-1:0][PAIR_WIDTH-1:0] last;
  logic [LANES-1:0] held;
  logic [LANES-1:0][PAIR_WIDTH-1:0] pushed;
  logic [LANES-1:0] single;
  logic [LANES-1:0] pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_list
    assign pushed[lane] = {relay_bank[lane], relay_entry[lane]};
    assign single[lane] = first[lane] == last[lane];
    assign pop[lane] = lrd_rsp_valid[lane] && held[lane];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held[lane] <= 1'b0;
      end else begin
        held[lane] <= relay_valid[lane] || (held[lane] && !(pop[lane] && single[lane]));
      end
    end

    always_ff @(posedge clk) begin
      if (pop[lane] && !single[lane]) begin
        first[lane] <= successor[first[lane]];
      end else if (relay_valid[lane] && (!held[lane] || pop[lane])) begin
        first[lane] <= pushed[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (relay_valid[lane]) begin
        last[lane] <= pushed[lane];
      end
    end
  end

  // successor writes, at most one lane per pair because the lanes' tails differ
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [LANES-1:0] link;
    logic [PAIR_WIDTH-1:0] link_value;

    always_comb begin
      link_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        link[lane] = relay_valid[lane] && held[lane] && last[lane] == PAIR_WIDTH'(pair);
        link_value = link_value | (pushed[lane] & {PAIR_WIDTH{link[lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (|link) begin
        successor[pair] <= link_value;
      end
    end
  end

  // response port registers, decoded by bank here so that they drive the banks directly
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          lrsp_valid[bank][lane] <= 1'b0;
        end else begin
          lrsp_valid[bank][lane] <= pop[lane] && first[lane][PAIR_WIDTH-1 -: 3] == 3'(bank);
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    always_ff @(posedge clk) begin
      lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] <= first[lane][ENTRY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    lrsp_next <= lrd_rsp_next;
  end

endmodule
