module qdm_profile_table #(
  parameter int PROFILES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_burst,
  input  logic [5:0]  write_index,
  input  logic [11:0] write_data,
  input  logic [5:0]  read_index,
  output logic [11:0] rate,
  output logic [10:0] burst
);

  logic [PROFILES-1:0] entry_clock;
  logic [PROFILES-1:0][11:0] rate_entry;
  logic [PROFILES-1:0][10:0] burst_entry;

  for (genvar k = 0; k < PROFILES; k++) begin : g_entry
    logic selected;
    logic clock_enable;
    logic [11:0] rate_value;
    logic [10:0] burst_value;

    // reset is synchronous, so every entry is clocked while it is asserted
    assign selected = write_valid & (write_index == 6'(k));
    assign clock_enable = selected | ~rst_n;

    qdm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[k])
    );

    // the clock gate alone qualifies a write
    always_ff @(posedge entry_clock[k]) begin
      if (!rst_n) begin
        rate_value <= '0;
        burst_value <= '0;
      end else if (write_burst) begin
        burst_value <= write_data[10:0];
      end else begin
        rate_value <= write_data;
      end
    end

    assign rate_entry[k] = rate_value;
    assign burst_entry[k] = burst_value;
  end

  // and-or read mux, an index past the last entry reads zero
  always_comb begin
    rate = '0;
    burst = '0;
    for (int k = 0; k < PROFILES; k++) begin
      rate = rate | (rate_entry[k] & {12{read_index == 6'(k)}});
      burst = burst | (burst_entry[k] & {11{read_index == 6'(k)}});
    end
  end

endmodule
