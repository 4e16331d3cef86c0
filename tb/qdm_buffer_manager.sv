`timescale 1ns/1ps

module qdm_buffer_manager (
  input  logic        clk,
  input  int          latency [5],
  input  logic [3:0]  lwr_valid,
  input  logic [67:0] lwr_addr,
  input  logic [67:0] lwr_next,
  input  logic [4:0]  lrd_req_valid,
  input  logic [84:0] lrd_req_addr,
  output logic [4:0]  lrd_rsp_valid,
  output logic [84:0] lrd_rsp_next
);

  localparam int DEPTH = 32;

  logic [16:0] memory [131072];
  logic [4:0] due_valid [DEPTH];
  logic [84:0] due_next [DEPTH];
  longint edge_count;

  initial begin
    for (int a = 0; a < 131072; a++)
      memory[a] = '0;
    for (int s = 0; s < DEPTH; s++) begin
      due_valid[s] = '0;
      due_next[s] = '0;
    end
    edge_count = 0;
    lrd_rsp_valid = '0;
    lrd_rsp_next = '0;
  end

  // writes of an edge land before its reads. The bench keeps each lane's latency within 1 to
  // DEPTH - 1, and lowers it only where the lane's responses stay in request order.
  always @(posedge clk) begin
    int slot;
    edge_count <= edge_count + 1;
    for (int lane = 0; lane < 4; lane++)
      if (lwr_valid[lane])
        memory[lwr_addr[lane*17 +: 17]] = lwr_next[lane*17 +: 17];
    for (int lane = 0; lane < 5; lane++) begin
      if (lrd_req_valid[lane]) begin
        slot = int'((edge_count + longint'(latency[lane])) % DEPTH);
        due_valid[slot][lane] = 1'b1;
        due_next[slot][lane*17 +: 17] = memory[lrd_req_addr[lane*17 +: 17]];
      end
    end
    slot = int'((edge_count + 1) % DEPTH);
    lrd_rsp_valid <= due_valid[slot];
    lrd_rsp_next <= due_next[slot];
    due_valid[slot] = '0;
  end

endmodule
