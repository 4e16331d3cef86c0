module secded_test;

  logic [56:0] data;
  logic [63:0] word;
  logic [63:0] received;
  logic [56:0] decoded;
  logic corrected;
  logic uncorrectable;

  int checks;
  int errors;

  qdm_secded_encode u_encode (
    .data (data),
    .word (word)
  );

  qdm_secded_decode u_decode (
    .word          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // codeword laid out by hamming position, check bits at the powers of two
  function automatic logic [63:0] reference_word(logic [56:0] value);
    logic [63:0] by_position;
    logic [5:0] check;
    int j;
    by_position = '0;
    j = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        by_position[p] = value[j];
        j++;
      end
    end
    check = '0;
    for (int p = 1; p < 64; p++) begin
      for (int i = 0; i < 6; i++) begin
        if (p[i] && (p & (p - 1)) != 0) begin
          check[i] = check[i] ^ by_position[p];
        end
      end
    end
    return {^{check, value}, check, value};
  endfunction

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  task automatic expect_decode(string name, logic [63:0] error, logic [56:0] value, logic want_corrected, logic want_uncorrectable, logic check_data);
    received = word ^ error;
    #1;
    checks++;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable || (check_data && decoded !== value)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s data %h error %h: data %h corrected %b uncorrectable %b", name, value, error, decoded, corrected, uncorrectable);
      end
    end
  endtask

  initial begin
    logic [56:0] samples [16];
    logic [63:0] state;

    checks = 0;
    errors = 0;

    samples[0] = '0;
    samples[1] = '1;
    samples[2] = {19{3'b010}};
    samples[3] = {19{3'b101}};
    samples[4] = 57'h1;
    samples[5] = 57'h100_0000_0000_0000;
    samples[6] = 57'h000_0000_FFFF_FFFF;
    samples[7] = 57'h1FF_FFFF_0000_0000;
    state = 64'h9E37_79B9_7F4A_7C15;
    for (int n = 8; n < 16; n++) begin
      state = next_random(state);
      samples[n] = state[56:0];
    end

    foreach (samples[n]) begin
      data = samples[n];
      #1;
      checks++;
      if (word !== reference_word(data)) begin
        errors++;
        $display("FAIL encode data %h: word %h expected %h", data, word, reference_word(data));
      end

      expect_decode("clean", '0, data, 1'b0, 1'b0, 1'b1);

      for (int a = 0; a < 64; a++) begin
        expect_decode("single", 64'b1 << a, data, 1'b1, 1'b0, 1'b1);
      end

      for (int a = 0; a < 64; a++) begin
        for (int b = a + 1; b < 64; b++) begin
          expect_decode("double", (64'b1 << a) | (64'b1 << b), data, 1'b0, 1'b1, 1'b0);
        end
      end
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks != 16 * (2 + 64 + 2016)) begin
      $fatal(1, "secded: FAIL");
    end
    $display("secded: PASS");
    $finish;
  end

endmodule
