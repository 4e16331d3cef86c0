module qdm_bank_init
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic active,
  output logic [6:0] row,
  output logic ready
);

  // every row of the eight macros is written empty once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      row <= '0;
      ready <= 1'b0;
    end else begin
      if (active) begin
        row <= row + 1'b1;
        if (row == 7'(ROWS - 1)) begin
          active <= 1'b0;
        end
      end
      ready <= !active;
    end
  end

endmodule
