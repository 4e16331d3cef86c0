module pointer_check_test;

  logic [16:0] head;
  logic [16:0] tail;
  logic nonempty;
  logic [6:0] check;
  logic [41:0] received;
  logic [16:0] head_fixed;
  logic [16:0] tail_fixed;
  logic nonempty_fixed;
  logic corrected;
  logic uncorrectable;

  int checks;
  int errors;
  int unnamed;

  qdm_pointer_check_encode u_encode (
    .head     (head),
    .tail     (tail),
    .nonempty (nonempty),
    .check    (check)
  );

  qdm_pointer_check_decode u_decode (
    .head           (received[16:0]),
    .tail           (received[33:17]),
    .nonempty       (received[34]),
    .check          (received[41:35]),
    .head_fixed     (head_fixed),
    .tail_fixed     (tail_fixed),
    .nonempty_fixed (nonempty_fixed),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  // protected bits laid out by hamming position, check bits at the powers of two
  function automatic logic [5:0] reference_hamming(logic [34:0] value);
    logic [41:0] by_position;
    logic [5:0] hamming;
    int j;
    by_position = '0;
    j = 0;
    for (int p = 1; p < 42; p++) begin
      if ((p & (p - 1)) != 0) begin
        by_position[p] = value[j];
        j++;
      end
    end
    hamming = '0;
    for (int p = 1; p < 42; p++) begin
      for (int i = 0; i < 6; i++) begin
        if (p[i] && (p & (p - 1)) != 0) begin
          hamming[i] = hamming[i] ^ by_position[p];
        end
      end
    end
    return hamming;
  endfunction

  function automatic logic [6:0] reference_check(logic [34:0] value);
    logic [5:0] hamming;
    hamming = reference_hamming(value);
    return {^{hamming, value}, hamming};
  endfunction

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  task automatic expect_decode(string name, logic [41:0] error, logic want_corrected, logic want_uncorrectable, logic check_data);
    logic [34:0] value;
    value = {nonempty, tail, head};
    received = {check, value} ^ error;
    #1;
    checks++;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable || (check_data && {nonempty_fixed, tail_fixed, head_fixed} !== value)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s value %h error %h: fixed %h corrected %b uncorrectable %b", name, value, error, {nonempty_fixed, tail_fixed, head_fixed}, corrected, uncorrectable);
      end
    end
  endtask

  initial begin
    logic [34:0] samples [16];
    logic [63:0] state;
    logic [41:0] error;
    logic [5:0] stored;
    logic [5:0] syndrome;

    checks = 0;
    errors = 0;
    unnamed = 0;

    samples[0] = '0;
    samples[1] = '1;
    samples[2] = {1'b1, 17'h1FFFF, 17'h0};
    samples[3] = {1'b0, 17'h0, 17'h1FFFF};
    samples[4] = {1'b1, 17'h00001, 17'h00001};
    samples[5] = {1'b1, 17'h10000, 17'h10000};
    samples[6] = {1'b1, 17'h0AAAA, 17'h15555};
    samples[7] = {1'b0, 17'h15555, 17'h0AAAA};
    state = 64'hD1B5_4A32_D192_ED03;
    for (int n = 8; n < 16; n++) begin
      state = next_random(state);
      samples[n] = state[34:0];
    end

    foreach (samples[n]) begin
      {nonempty, tail, head} = samples[n];
      #1;
      checks++;
      if (check !== reference_check(samples[n])) begin
        errors++;
        $display("FAIL encode value %h: check %h expected %h", samples[n], check, reference_check(samples[n]));
      end

      expect_decode("clean", '0, 1'b0, 1'b0, 1'b1);

      for (int a = 0; a < 42; a++) begin
        expect_decode("single", 42'b1 << a, 1'b1, 1'b0, 1'b1);
      end

      for (int a = 0; a < 42; a++) begin
        for (int b = a + 1; b < 42; b++) begin
          expect_decode("double", (42'b1 << a) | (42'b1 << b), 1'b0, 1'b1, 1'b0);
        end
      end

      // three errors: a syndrome past position 41 names no bit and must be flagged
      for (int a = 0; a < 42; a++) begin
        for (int b = a + 1; b < 42; b++) begin
          for (int c = b + 1; c < 42; c++) begin
            error = (42'b1 << a) | (42'b1 << b) | (42'b1 << c);
            stored = check[5:0] ^ error[40:35];
            syndrome = stored ^ reference_hamming(samples[n] ^ error[34:0]);
            unnamed = unnamed + int'(syndrome >= 42);
            expect_decode("triple", error, syndrome < 42, syndrome >= 42, 1'b0);
          end
        end
      end
    end

    $display("pointer_check: %0d checks, %0d errors, %0d triple errors with an unnamed syndrome", checks, errors, unnamed);
    if (errors != 0 || checks != 16 * (2 + 42 + 861 + 11480) || unnamed == 0) begin
      $fatal(1, "pointer_check: FAIL");
    end
    $display("pointer_check: PASS");
    $finish;
  end

endmodule
