module link_return_test;

  import qdm_pkg::*;

  localparam int PAIRS = 128;

  logic clk;
  logic reset_n;
  logic port_reset_n;
  logic [LANES-1:0] relay_valid;
  logic [LANES-1:0][CELL_WIDTH-1:0] relay_addr;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] relay_entry;
  logic [LANES-1:0][2:0] relay_bank;
  logic [LANES-1:0] lrd_req_valid;
  logic [LANES*CELL_WIDTH-1:0] lrd_req_addr;
  logic [LANES-1:0] lrd_rsp_valid;
  logic [LANES*CELL_WIDTH-1:0] lrd_rsp_next;
  logic [BANKS-1:0][LANES-1:0] lrsp_valid;
  logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry;
  logic [LANES*CELL_WIDTH-1:0] lrsp_next;

  qdm_link_return u_link_return (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (port_reset_n),
    .relay_valid   (relay_valid),
    .relay_addr    (relay_addr),
    .relay_entry   (relay_entry),
    .relay_bank    (relay_bank),
    .lrd_req_valid (lrd_req_valid),
    .lrd_req_addr  (lrd_req_addr),
    .lrd_rsp_valid (lrd_rsp_valid),
    .lrd_rsp_next  (lrd_rsp_next),
    .lrsp_valid    (lrsp_valid),
    .lrsp_entry    (lrsp_entry),
    .lrsp_next     (lrsp_next)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // the buffer manager's side: each read is answered in order on its lane, from due onwards
  typedef struct {
    int pair;
    longint due;
    logic [CELL_WIDTH-1:0] next;
    bit counted;
  } read_t;

  read_t answers [LANES][$];
  longint last_due [LANES];

  // the banks' side: a pair is issued again only after its answer has come back
  longint pair_free_at [PAIRS];
  bit pair_busy [PAIRS];

  // what the edge after this cycle's inputs must show
  logic [LANES-1:0] expect_req_valid;
  logic [LANES*CELL_WIDTH-1:0] expect_req_addr;
  logic [BANKS-1:0][LANES-1:0] expect_lrsp_valid;
  logic [LANES*ENTRY_WIDTH-1:0] expect_lrsp_entry;
  logic [LANES*CELL_WIDTH-1:0] expect_lrsp_next;
  bit check_lrsp;

  longint now;
  int checks;
  int errors;
  int routed;
  int dropped;
  int outstanding [LANES];
  int most_on_lane;
  int most_in_all;

  // Reads alternate between two lists per lane, and answers pop them in the same turn. The counts
  // below show that each case of the two-cycle successor lookup was reached.
  int pushes [LANES];
  int pops [LANES];
  int list_size [LANES][2];
  longint lookup_cycle [LANES][2];
  longint last_pop [LANES];
  int run [LANES];
  int longest_run [LANES];
  int bypasses;
  int lookup_pushes;
  int lookup_links;
  int back_to_back;
  int strays;
  int odd_strays;

  logic [63:0] state;

  function automatic logic [63:0] next_random(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int below(int limit);
    state = next_random(state);
    return int'(state[31:0] % 32'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", now, message);
    end
  endfunction

  // outputs loaded by the edge before this falling edge
  function automatic void check_outputs();
    checks++;
    if (lrd_req_valid !== expect_req_valid) begin
      fail($sformatf("lrd_req_valid %b, expected %b", lrd_req_valid, expect_req_valid));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_req_valid[lane] && lrd_req_addr[lane*CELL_WIDTH +: CELL_WIDTH] !== expect_req_addr[lane*CELL_WIDTH +: CELL_WIDTH]) begin
        fail($sformatf("lrd_req_addr on lane %0d", lane));
      end
    end
    if (check_lrsp) begin
      if (lrsp_valid !== expect_lrsp_valid) begin
        fail($sformatf("lrsp_valid %h, expected %h", lrsp_valid, expect_lrsp_valid));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic any;
        any = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          any = any | expect_lrsp_valid[bank][lane];
        end
        if (any && (lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] !== expect_lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH]
                    || lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH] !== expect_lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH])) begin
          fail($sformatf("lane %0d answer to entry %0d (%0d), expected entry %0d (%0d)", lane,
                         lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH], lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH],
                         expect_lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH],
                         expect_lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH]));
        end
      end
    end
  endfunction

  // one cycle of traffic: answers due now, then new reads at the given rate and latency range
  task automatic cycle(int issue_percent, int latency_low, int latency_high, bit issue_allowed, bit stray_allowed,
                       int lanes = LANES);
    int popped_single [LANES];
    expect_lrsp_valid = '0;
    lrd_rsp_valid = '0;
    relay_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      popped_single[lane] = -1;
      if (answers[lane].size() != 0 && answers[lane][0].due <= now) begin
        read_t answer;
        answer = answers[lane].pop_front();
        lrd_rsp_valid[lane] = 1'b1;
        lrd_rsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = answer.next;
        if (answer.counted) begin
          int list;
          list = pops[lane] % 2;
          if (list_size[lane][list] == 1) begin
            popped_single[lane] = list;
          end else begin
            lookup_cycle[lane][list] = now + 1;
          end
          list_size[lane][list]--;
          pops[lane]++;
          if (last_pop[lane] == now - 1) begin
            back_to_back++;
            run[lane]++;
          end else begin
            run[lane] = 1;
          end
          if (run[lane] > longest_run[lane]) begin
            longest_run[lane] = run[lane];
          end
          last_pop[lane] = now;
          expect_lrsp_valid[answer.pair / 16][lane] = 1'b1;
          expect_lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] = ENTRY_WIDTH'(answer.pair % 16);
          expect_lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = answer.next;
          pair_free_at[answer.pair] = now + longint'(below(3));
          outstanding[lane]--;
          routed++;
        end else begin
          dropped++;
        end
      end else if (stray_allowed && answers[lane].size() == 0 && outstanding[lane] == 0 && below(50) == 0) begin
        // an answer with nothing outstanding
        lrd_rsp_valid[lane] = 1'b1;
        lrd_rsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = CELL_WIDTH'(below(1 << 17));
        dropped++;
        strays++;
        if (pops[lane] % 2 == 1) begin
          odd_strays++;
        end
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_busy[pair] && pair_free_at[pair] <= now) begin
        pair_busy[pair] = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_allowed && lane < lanes && below(100) < issue_percent) begin
        int pair;
        pair = below(PAIRS);
        for (int tries = 0; tries < PAIRS && pair_busy[pair]; tries++) begin
          pair = (pair + 1) % PAIRS;
        end
        relay_valid[lane] = 1'b1;
        relay_bank[lane] = 3'(pair / 16);
        relay_entry[lane] = ENTRY_WIDTH'(pair % 16);
        relay_addr[lane] = CELL_WIDTH'(below(1 << 17));
        // a read that the port reset keeps off the pins is never answered
        if (pair_busy[pair]) begin
          relay_valid[lane] = 1'b0;
        end else if (reset_n && port_reset_n) begin
          read_t read;
          longint due;
          due = now + 1 + longint'(latency_low) + longint'(below(latency_high - latency_low + 1));
          if (due <= last_due[lane]) begin
            due = last_due[lane] + 1;
          end
          last_due[lane] = due;
          read.pair = pair;
          read.due = due;
          read.next = CELL_WIDTH'(below(1 << 17));
          read.counted = 1'b1;
          answers[lane].push_back(read);
          begin
            int list;
            list = pushes[lane] % 2;
            if (popped_single[lane] == list) begin
              bypasses++;
            end
            if (lookup_cycle[lane][list] == now) begin
              lookup_pushes++;
              if (list_size[lane][list] == 1) begin
                lookup_links++;
              end
            end
            list_size[lane][list]++;
            pushes[lane]++;
          end
          pair_busy[pair] = 1;
          pair_free_at[pair] = 64'h7FFF_FFFF_FFFF_FFFF;
          outstanding[lane]++;
        end
      end
    end
    expect_req_valid = relay_valid & {LANES{reset_n && port_reset_n}};
    expect_req_addr = relay_addr;
    begin
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += outstanding[lane];
        if (outstanding[lane] > most_on_lane) begin
          most_on_lane = outstanding[lane];
        end
      end
      if (total > most_in_all) begin
        most_in_all = total;
      end
    end
    @(posedge clk);
    now++;
    @(negedge clk);
    check_outputs();
  endtask

  // The core reset asserts at once on port_reset_n and one edge later on reset_n, and is released in
  // the same order. Reads still unanswered are answered during and after it, and are dropped.
  task automatic core_reset(int cycles);
    port_reset_n = 1'b0;
    check_lrsp = 1'b0;
    cycle(60, 1, 8, 1'b1, 1'b0);
    reset_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (answers[lane][i]) begin
        answers[lane][i].counted = 1'b0;
      end
      outstanding[lane] = 0;
    end
    clear_lists();
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_busy[pair] = 0;
    end
    // reads offered during the reset are neither sent nor kept
    for (int n = 0; n < cycles; n++) begin
      cycle(50, 1, 1, 1'b1, 1'b1);
      if (lrsp_valid != '0) begin
        fail("link-read response to a bank in reset");
      end
    end
    port_reset_n = 1'b1;
    cycle(50, 1, 1, 1'b1, 1'b1);
    reset_n = 1'b1;
    check_lrsp = 1'b1;
    cycle(0, 1, 1, 1'b0, 1'b1);
    // answers to reads from before the reset, with nothing outstanding
    while (answers[0].size() != 0 || answers[1].size() != 0 || answers[2].size() != 0 || answers[3].size() != 0) begin
      cycle(0, 1, 1, 1'b0, 1'b1);
    end
  endtask

  function automatic void clear_lists();
    for (int lane = 0; lane < LANES; lane++) begin
      pushes[lane] = 0;
      pops[lane] = 0;
      list_size[lane][0] = 0;
      list_size[lane][1] = 0;
      lookup_cycle[lane][0] = -1;
      lookup_cycle[lane][1] = -1;
      last_pop[lane] = -2;
      run[lane] = 0;
    end
  endfunction

  // every lane issues in every cycle at one latency, so answers come back to back once the first is due
  task automatic steady(int latency, int cycles, int lanes);
    int shortest;
    for (int lane = 0; lane < LANES; lane++) begin
      longest_run[lane] = 0;
    end
    for (int n = 0; n < cycles; n++) begin
      cycle(100, latency, latency, 1'b1, 1'b0, lanes);
    end
    drain();
    shortest = cycles;
    for (int lane = 0; lane < lanes; lane++) begin
      if (longest_run[lane] < shortest) begin
        shortest = longest_run[lane];
      end
    end
    if (shortest != cycles) begin
      fail($sformatf("latency %0d: a lane answered %0d cycles back to back, expected %0d", latency, shortest,
                     cycles));
    end
  endtask

  task automatic drain();
    while (answers[0].size() != 0 || answers[1].size() != 0 || answers[2].size() != 0 || answers[3].size() != 0) begin
      cycle(0, 1, 1, 1'b0, 1'b0);
    end
    cycle(0, 1, 1, 1'b0, 1'b0);
  endtask

  initial begin
    int long_lane;
    int long_all;

    state = 64'h6A09_E667_F3BC_C908;
    now = 0;
    checks = 0;
    errors = 0;
    routed = 0;
    dropped = 0;
    most_on_lane = 0;
    most_in_all = 0;
    bypasses = 0;
    lookup_pushes = 0;
    lookup_links = 0;
    back_to_back = 0;
    strays = 0;
    odd_strays = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane] = 0;
      last_due[lane] = 0;
    end
    clear_lists();
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_busy[pair] = 0;
      pair_free_at[pair] = 0;
    end
    relay_valid = '0;
    relay_addr = '0;
    relay_entry = '0;
    relay_bank = '0;
    lrd_rsp_valid = '0;
    lrd_rsp_next = '0;
    expect_req_valid = '0;
    expect_req_addr = '0;
    expect_lrsp_valid = '0;
    expect_lrsp_entry = '0;
    expect_lrsp_next = '0;
    check_lrsp = 1'b0;
    port_reset_n = 1'b0;
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    port_reset_n = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    check_lrsp = 1'b1;

    // latencies of 1 to 4, then 5 to 16, then up to 400 with every pair in use
    for (int n = 0; n < 4000; n++) begin
      cycle(90, 1, 4, 1'b1, 1'b1);
    end
    drain();
    for (int n = 0; n < 4000; n++) begin
      cycle(90, 5, 16, 1'b1, 1'b1);
    end
    drain();
    for (int n = 0; n < 8000; n++) begin
      cycle(n % 2000 < 1000 ? 100 : 25, 1, 400, 1'b1, 1'b1);
    end
    long_lane = most_on_lane;
    long_all = most_in_all;
    drain();

    // back to back on every lane at each latency from 1 to 15, then on one lane with over 100 reads
    // outstanding, then on all four at latency 28
    for (int latency = 1; latency <= 15; latency++) begin
      steady(latency, 200, LANES);
    end
    most_on_lane = 0;
    steady(120, 600, 1);
    if (most_on_lane < 100) begin
      fail($sformatf("at most %0d reads outstanding on lane 0 at latency 120", most_on_lane));
    end
    steady(28, 400, LANES);

    // sparse reads, so that stray answers meet empty lanes after both even and odd counts of answers
    for (int n = 0; n < 4000; n++) begin
      cycle(8, 1, 3, 1'b1, 1'b1);
    end
    drain();

    // core resets with reads outstanding, between bursts of long latency
    for (int pulse = 1; pulse <= 6; pulse++) begin
      for (int n = 0; n < 300; n++) begin
        cycle(80, 1, 60, 1'b1, 1'b0);
      end
      core_reset(pulse);
    end
    for (int n = 0; n < 2000; n++) begin
      cycle(90, 1, 30, 1'b1, 1'b1);
    end
    drain();

    $display("link_return: %0d checks, %0d answers routed, %0d dropped, at most %0d reads outstanding on a lane and %0d in all, %0d errors",
             checks, routed, dropped, long_lane, long_all, errors);
    $display("link_return: %0d answers back to back, %0d stray (%0d after an odd count of answers)", back_to_back,
             strays, odd_strays);
    $display("link_return: %0d pops of one read with a push onto its list, %0d pushes during a lookup (%0d onto the read looked up)",
             bypasses, lookup_pushes, lookup_links);
    if (errors != 0 || long_all != PAIRS || long_lane < 100 || dropped == 0 || odd_strays == 0 || bypasses == 0
        || lookup_pushes == 0 || lookup_links == 0) begin
      $fatal(1, "link_return: FAIL");
    end
    $display("link_return: PASS");
    $finish;
  end

endmodule
