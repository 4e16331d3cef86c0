module qdm_link_return
  import qdm_pkg::*;
#(
  parameter int POINTER_WIDTH = 5
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic [LANES-1:0] relay_valid,
  input  logic [LANES-1:0][CELL_WIDTH-1:0] relay_addr,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0] relay_entry,
  input  logic [LANES-1:0][2:0] relay_bank,
  input  logic [LANES-1:0] answer_valid,
  input  logic answer_cfg,
  output logic [LANES-1:0] lrd_req_valid,
  output logic [LANES*CELL_WIDTH-1:0] lrd_req_addr,
  input  logic [LANES-1:0] lrd_rsp_valid,
  input  logic [LANES*CELL_WIDTH-1:0] lrd_rsp_next,
  output logic [BANKS-1:0][LANES-1:0] lrsp_valid,
  output logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry,
  output logic [LANES*CELL_WIDTH-1:0] lrsp_next,
  output logic [LANES-1:0] answer_done,
  output logic [LANES-1:0] read_done
);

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

  // Outstanding reads per lane, in issue order. The west ports keep no more dequeues of a lane
  // outstanding than it has places, so the list never overflows. An answer with nothing outstanding
  // (left over from before a reset) is dropped.
  logic [LANES-1:0] pop;
  logic [LANES-1:0][2:0] head_bank;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] head_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_list
    qdm_fifo #(
      .WIDTH(3 + ENTRY_WIDTH),
      .POINTER_WIDTH(POINTER_WIDTH)
    ) u_list (
      .clk(clk),
      .reset_n(reset_n),
      .push(relay_valid[lane]),
      .push_data({relay_bank[lane], relay_entry[lane]}),
      .pop_request(lrd_rsp_valid[lane]),
      .pop(pop[lane]),
      .head({head_bank[lane], head_entry[lane]})
    );
  end

  // response port registers, decoded by bank here so that they drive the banks directly
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          lrsp_valid[bank][lane] <= 1'b0;
        end else begin
          lrsp_valid[bank][lane] <= pop[lane] && head_bank[lane] == 3'(bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lrsp_entry <= head_entry;
    lrsp_next <= lrd_rsp_next;
  end

  // Ends of dequeues for the west ports' lane counts: an answer that issues no link read, or the
  // response to a read. A configuration answer on lane 0 is no dequeue.
  logic [LANES-1:0] dequeue_answer;

  assign dequeue_answer = answer_valid & ~{{(LANES-1){1'b0}}, answer_cfg};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_done <= '0;
      read_done <= '0;
    end else begin
      answer_done <= dequeue_answer & ~relay_valid;
      read_done <= pop;
    end
  end

endmodule
