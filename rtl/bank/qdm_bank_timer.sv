module qdm_bank_timer
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tick,
  output logic [TIME_WIDTH-1:0] now
);

  logic tick_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      now <= '0;
    end else begin
      tick_seen <= tick;
      if (tick_seen) begin
        now <= now + 1'b1;
      end
    end
  end

endmodule
