module sram_test;

  logic clk;
  logic ren;
  logic [6:0] raddr;
  logic [63:0] rdata;
  logic wen;
  logic [6:0] waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] wrapper_data;

  logic [63:0] shadow [128];
  logic [63:0] expected;
  logic [63:0] wrapper_expected;

  int checks;
  int errors;
  int collisions;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // the wrapper sees the same traffic with every mask bit set
  qdm_sram_2p u_wrapper (
    .clk           (clk),
    .read_enable   (ren),
    .read_address  (raddr),
    .read_data     (wrapper_data),
    .write_enable  (wen),
    .write_address (waddr),
    .write_data    (wdata)
  );

  logic [63:0] wrapper_shadow [128];

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // drive one cycle: outputs are checked at the falling edge, after the rising edge that loaded them
  task automatic cycle(logic read, logic [6:0] read_row, logic write, logic [6:0] write_row, logic [63:0] value, logic [63:0] mask);
    ren = read;
    raddr = read_row;
    wen = write;
    waddr = write_row;
    wdata = value;
    wmask = mask;
    if (read) begin
      expected = shadow[read_row];
      wrapper_expected = wrapper_shadow[read_row];
    end
    if (write) begin
      shadow[write_row] = (shadow[write_row] & ~mask) | (value & mask);
      wrapper_shadow[write_row] = value;
    end
    collisions = collisions + int'(read && write && read_row == write_row);
    @(negedge clk);
    checks++;
    if (rdata !== expected || wrapper_data !== wrapper_expected) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL read %b row %0d write %b row %0d: macro %h expected %h, wrapper %h expected %h", read, read_row, write, write_row, rdata, expected, wrapper_data, wrapper_expected);
      end
    end
  endtask

  initial begin
    logic [63:0] state;

    checks = 0;
    errors = 0;
    collisions = 0;
    ren = 1'b0;
    wen = 1'b0;
    raddr = '0;
    waddr = '0;
    wdata = '0;
    wmask = '0;
    @(negedge clk);

    // fill every row
    for (int row = 0; row < 128; row++) begin
      cycle(1'b0, 7'(row), 1'b1, 7'(row), {32'(row), ~32'(row)}, '1);
    end

    // read every row back
    for (int row = 0; row < 128; row++) begin
      cycle(1'b1, 7'(row), 1'b0, 7'd0, '0, '0);
    end

    // read and write of one row on one edge returns the old word, the next read the new one
    cycle(1'b1, 7'd5, 1'b1, 7'd5, 64'h0123_4567_89AB_CDEF, '1);
    cycle(1'b1, 7'd5, 1'b0, 7'd0, '0, '0);

    // write mask
    cycle(1'b0, 7'd0, 1'b1, 7'd9, '1, 64'hFFFF_0000_FFFF_0000);
    cycle(1'b1, 7'd9, 1'b1, 7'd9, '0, 64'h00FF_00FF_00FF_00FF);
    cycle(1'b1, 7'd9, 1'b0, 7'd0, '0, '0);

    // a write with the enable low changes nothing
    cycle(1'b0, 7'd0, 1'b0, 7'd12, 64'hDEAD_BEEF_DEAD_BEEF, '1);
    cycle(1'b1, 7'd12, 1'b0, 7'd0, '0, '0);

    // read data holds while the read enable is low
    cycle(1'b0, 7'd20, 1'b1, 7'd12, 64'h5555_AAAA_5555_AAAA, '1);
    cycle(1'b0, 7'd12, 1'b0, 7'd0, '0, '0);

    // random traffic on a few rows, so that reads and writes often meet
    state = 64'hBB67_AE85_84CA_A73B;
    for (int n = 0; n < 20000; n++) begin
      state = next_random(state);
      cycle(state[0], {4'b0, state[3:1]}, state[4], {4'b0, state[7:5]}, next_random(state ^ 64'h3C6E_F372_FE94_F82B), state[8] ? '1 : next_random(state));
    end

    $display("sram: %0d checks, %0d errors, %0d reads of a row written on the same edge", checks, errors, collisions);
    if (errors != 0 || checks < 20000 || collisions == 0) begin
      $fatal(1, "sram: FAIL");
    end
    $display("sram: PASS");
    $finish;
  end

endmodule
