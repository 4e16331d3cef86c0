module refill_test;

  logic [11:0] rate;
  logic [23:0] elapsed;
  logic [20:0] refill;

  int checks;
  int errors;
  int saturated;

  qdm_refill u_refill (
    .rate    (rate),
    .elapsed (elapsed),
    .refill  (refill)
  );

  function automatic logic [20:0] reference_refill(logic [11:0] value, logic [23:0] ticks);
    longint unsigned amount;
    amount = longint'(value[7:0]) * longint'(ticks);
    amount = amount << value[11:8];
    if (amount > 64'd2097151) begin
      return 21'h1F_FFFF;
    end
    return amount[20:0];
  endfunction

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  task automatic expect_refill(logic [11:0] value, logic [23:0] ticks);
    rate = value;
    elapsed = ticks;
    #1;
    checks++;
    saturated = saturated + int'(refill == 21'h1F_FFFF);
    if (refill !== reference_refill(value, ticks)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL rate %h elapsed %0d: refill %0d expected %0d", value, ticks, refill, reference_refill(value, ticks));
      end
    end
  endtask

  initial begin
    logic [7:0] mantissas [10];
    logic [23:0] corners [$];
    logic [63:0] state;
    longint unsigned step;
    longint unsigned limit;

    checks = 0;
    errors = 0;
    saturated = 0;

    mantissas = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd127, 8'd128, 8'd129, 8'd254, 8'd255};

    corners.push_back(24'd0);
    corners.push_back(24'd1);
    corners.push_back(24'd2);
    corners.push_back(24'd3);
    for (int k = 2; k < 24; k++) begin
      corners.push_back(24'((1 << k) - 1));
      corners.push_back(24'(1 << k));
      corners.push_back(24'((1 << k) + 1));
    end
    corners.push_back(24'hFF_FFFE);
    corners.push_back(24'hFF_FFFF);

    // corner elapsed times, and both sides of the saturation point of every rate
    for (int exponent = 0; exponent < 16; exponent++) begin
      foreach (mantissas[m]) begin
        foreach (corners[c]) begin
          expect_refill({4'(exponent), mantissas[m]}, corners[c]);
        end
        if (mantissas[m] != 0) begin
          step = longint'(mantissas[m]) << exponent;
          limit = 64'd2097151 / step;
          for (longint unsigned t = (limit > 0) ? limit - 1 : 0; t <= limit + 1; t++) begin
            if (t < 64'h100_0000) begin
              expect_refill({4'(exponent), mantissas[m]}, 24'(t));
            end
          end
        end
      end
    end

    // every rate at a few elapsed times
    for (int value = 0; value < 4096; value++) begin
      expect_refill(12'(value), 24'd1);
      expect_refill(12'(value), 24'd1000);
      expect_refill(12'(value), 24'd65535);
    end

    state = 64'h2545_F491_4F6C_DD1D;
    for (int n = 0; n < 200000; n++) begin
      state = next_random(state);
      // short elapsed times half of the time, so that most results do not saturate
      if (state[63]) begin
        expect_refill(state[11:0], {12'b0, state[35:24]} >> state[39:36]);
      end else begin
        expect_refill(state[11:0], state[47:24]);
      end
    end

    $display("refill: %0d checks, %0d errors, %0d saturated", checks, errors, saturated);
    if (errors != 0 || checks < 200000 || saturated == 0 || saturated == checks) begin
      $fatal(1, "refill: FAIL");
    end
    $display("refill: PASS");
    $finish;
  end

endmodule
