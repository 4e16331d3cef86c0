module qdm_port_lane #(
  parameter int WIDTH = 12
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  input  logic allow,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic second_valid,
  output logic [2:0] second_bank,
  input  logic head_taken
);

  // two entries, both loaded straight from the pins, so a grant never moves data
  logic [1:0] entry_valid;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic read_pointer;
  logic write_pointer;

  assign head_valid = entry_valid[read_pointer];
  assign head_data = read_pointer ? entry1_data : entry0_data;
  assign second_valid = &entry_valid;
  assign second_bank = read_pointer ? entry0_data[2:0] : entry1_data[2:0];

  // ready assumes no grant next cycle, and that a beat arrives whenever ready is high
  logic full_next;
  logic busy_next;
  logic ready_next;

  assign full_next = second_valid && !head_taken;
  assign busy_next = second_valid || (head_valid && !head_taken);
  assign ready_next = allow && !full_next && !(in_ready && busy_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (head_taken) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (in_ready && in_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && !write_pointer) begin
      entry0_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && write_pointer) begin
      entry1_data <= in_data;
    end
  end

  // Ready is gated by the synchronised reset, which asserts at once, so that no beat is taken on the
  // edge where reset is first seen. The register itself resets synchronously and stays on the scan chain.
  logic ready_register;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  assign in_ready = ready_register & port_reset_n;

endmodule
