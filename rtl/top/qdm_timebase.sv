module qdm_timebase (
  input  logic ts_clk,
  input  logic ts_reset_n,
  input  logic clk,
  input  logic reset_n,
  output logic tick
);

  // one bit of count, toggling every ts_clk cycle
  logic phase;

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // every change of phase is a tick, and a level lasts 2.7 clk cycles, so none is missed
  logic phase_sync;
  logic phase_last;

  qdm_sync u_phase_sync (
    .clk(clk),
    .d(phase),
    .q(phase_sync)
  );

  always_ff @(posedge clk) begin
    phase_last <= phase_sync;
  end

  // one register, near the middle of the spine, drives every bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick <= 1'b0;
    end else begin
      tick <= phase_sync ^ phase_last;
    end
  end

endmodule
