module qdm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // test mode hands the pin reset straight through so that scan controls it
  assign reset_n_sync = test_mode ? reset_n : second;

endmodule
