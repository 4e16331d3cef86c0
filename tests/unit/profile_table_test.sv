module profile_table_test;

  localparam int PROFILES = 32;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic write_valid;
  logic write_burst;
  logic [5:0] write_index;
  logic [11:0] write_data;
  logic [5:0] read_index;
  logic [11:0] rate;
  logic [10:0] burst;

  logic [11:0] rate_shadow [64];
  logic [10:0] burst_shadow [64];

  int checks;
  int errors;

  qdm_profile_table #(
    .PROFILES (PROFILES)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_burst (write_burst),
    .write_index (write_index),
    .write_data  (write_data),
    .read_index  (read_index),
    .rate        (rate),
    .burst       (burst)
  );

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

  task automatic read_all(string name);
    for (int index = 0; index < 64; index++) begin
      read_index = 6'(index);
      #1;
      checks++;
      if (rate !== rate_shadow[index] || burst !== burst_shadow[index]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL %s index %0d: rate %h burst %h expected %h %h", name, index, rate, burst, rate_shadow[index], burst_shadow[index]);
        end
      end
    end
  endtask

  // inputs change at the falling edge, the write lands on the next rising edge
  task automatic write(logic enable, logic field, logic [5:0] index, logic [11:0] value);
    write_valid = enable;
    write_burst = field;
    write_index = index;
    write_data = value;
    if (enable && int'(index) < PROFILES) begin
      if (field) begin
        burst_shadow[index] = value[10:0];
      end else begin
        rate_shadow[index] = value;
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
  endtask

  initial begin
    logic [63:0] state;

    checks = 0;
    errors = 0;
    scan_en = 1'b0;
    write_valid = 1'b0;
    write_burst = 1'b0;
    write_index = '0;
    write_data = '0;
    read_index = '0;
    for (int index = 0; index < 64; index++) begin
      rate_shadow[index] = '0;
      burst_shadow[index] = '0;
    end

    // every entry clears in reset
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    read_all("reset");

    // each field of each entry, and indexes past the table
    for (int index = 0; index < 64; index++) begin
      write(1'b1, 1'b0, 6'(index), 12'(index * 97 + 5));
      write(1'b1, 1'b1, 6'(index), 12'(index * 31 + 3));
    end
    read_all("fill");

    // a write with write_valid low changes nothing
    write(1'b0, 1'b0, 6'd3, 12'hABC);
    read_all("idle");

    state = 64'h510E_527F_ADE6_82D1;
    for (int n = 0; n < 2000; n++) begin
      state = next_random(state);
      write(state[0], state[1], state[7:2], state[19:8]);
      read_index = state[25:20];
      #1;
      checks++;
      if (rate !== rate_shadow[state[25:20]] || burst !== burst_shadow[state[25:20]]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL random index %0d: rate %h burst %h", state[25:20], rate, burst);
        end
      end
    end

    // reset clears written entries
    rst_n = 1'b0;
    for (int index = 0; index < 64; index++) begin
      rate_shadow[index] = '0;
      burst_shadow[index] = '0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    read_all("second reset");

    $display("profile_table: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks != 4 * 64 + 2000) begin
      $fatal(1, "profile_table: FAIL");
    end
    $display("profile_table: PASS");
    $finish;
  end

endmodule
