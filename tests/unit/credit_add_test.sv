module credit_add_test;

  logic signed [21:0] credit;
  logic [20:0] refill;
  logic charge;
  logic [10:0] burst;
  logic signed [21:0] credit_next;

  int checks;
  int errors;
  int at_floor;
  int at_ceiling;

  qdm_credit_add u_credit_add (
    .credit      (credit),
    .refill      (refill),
    .charge      (charge),
    .burst       (burst),
    .credit_next (credit_next)
  );

  function automatic int reference_credit(int start, int added, bit charged, int limit);
    int total;
    int ceiling;
    total = start + added - (charged ? 1024 : 0);
    ceiling = limit * 1024 + 1023;
    if (total < -2097152) begin
      total = -2097152;
    end
    if (total > ceiling) begin
      total = ceiling;
    end
    return total;
  endfunction

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  task automatic expect_credit(int start, int added, bit charged, int limit);
    int expected;
    credit = 22'(start);
    refill = 21'(added);
    charge = charged;
    burst = 11'(limit);
    expected = reference_credit(start, added, charged, limit);
    #1;
    checks++;
    at_floor = at_floor + int'(expected == -2097152);
    at_ceiling = at_ceiling + int'(expected == limit * 1024 + 1023);
    if (int'(credit_next) !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL credit %0d refill %0d charge %0d burst %0d: %0d expected %0d", start, added, charged, limit, credit_next, expected);
      end
    end
  endtask

  initial begin
    int credits [$];
    int refills [$];
    int bursts [$];
    logic [63:0] state;
    int ceiling;

    checks = 0;
    errors = 0;
    at_floor = 0;
    at_ceiling = 0;

    credits = '{-2097152, -2097151, -2096129, -2096128, -2096127, -1048576, -1025, -1024, -1023, -1, 0, 1, 1023, 1024, 1025, 2047, 2048, 1048575, 1048576, 2096127, 2096128, 2097150, 2097151};
    refills = '{0, 1, 1023, 1024, 1025, 2047, 2048, 1048575, 1048576, 2096127, 2096128, 2097150, 2097151};
    bursts = '{0, 1, 2, 511, 1022, 1023, 1024, 1025, 2046, 2047};

    // corner operands
    foreach (credits[c]) begin
      foreach (refills[r]) begin
        foreach (bursts[b]) begin
          expect_credit(credits[c], refills[r], 1'b0, bursts[b]);
          expect_credit(credits[c], refills[r], 1'b1, bursts[b]);
        end
      end
    end

    // sums on each side of the ceiling and of the floor
    foreach (bursts[b]) begin
      ceiling = bursts[b] * 1024 + 1023;
      foreach (refills[r]) begin
        for (int offset = -2; offset <= 2; offset++) begin
          for (int charged = 0; charged < 2; charged++) begin
            if (ceiling + offset - refills[r] + charged * 1024 >= -2097152 && ceiling + offset - refills[r] + charged * 1024 <= 2097151) begin
              expect_credit(ceiling + offset - refills[r] + charged * 1024, refills[r], charged[0], bursts[b]);
            end
            if (-2097152 + offset - refills[r] + charged * 1024 >= -2097152 && -2097152 + offset - refills[r] + charged * 1024 <= 2097151) begin
              expect_credit(-2097152 + offset - refills[r] + charged * 1024, refills[r], charged[0], bursts[b]);
            end
          end
        end
      end
    end

    state = 64'h6A09_E667_F3BC_C908;
    for (int n = 0; n < 500000; n++) begin
      state = next_random(state);
      expect_credit(int'($signed(state[21:0])), int'(state[42:22]) >> state[47:43], state[48], int'(state[59:49]));
    end

    $display("credit_add: %0d checks, %0d errors, %0d at the floor, %0d at the ceiling", checks, errors, at_floor, at_ceiling);
    if (errors != 0 || checks < 500000 || at_floor == 0 || at_ceiling == 0) begin
      $fatal(1, "credit_add: FAIL");
    end
    $display("credit_add: PASS");
    $finish;
  end

endmodule
