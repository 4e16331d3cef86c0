module qdm_fifo #(
  parameter int WIDTH = 7,
  parameter int POINTER_WIDTH = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop_request,
  output logic pop,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [WIDTH-1:0] slot [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;

  // a pop request with nothing held is ignored
  assign pop = pop_request && write_pointer != read_pointer;
  assign head = slot[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer[POINTER_WIDTH-1:0]] <= push_data;
    end
  end

endmodule
