module link_return_test;

  import qdm_pkg::*;

  localparam int PLACES = 32;

  logic clk;
  logic reset_n;
  logic port_reset_n;
  logic [LANES-1:0] relay_valid;
  logic [LANES-1:0][CELL_WIDTH-1:0] relay_addr;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] relay_entry;
  logic [LANES-1:0][2:0] relay_bank;
  logic [LANES-1:0] answer_valid;
  logic answer_cfg;
  logic [LANES-1:0] lrd_req_valid;
  logic [LANES*CELL_WIDTH-1:0] lrd_req_addr;
  logic [LANES-1:0] lrd_rsp_valid;
  logic [LANES*CELL_WIDTH-1:0] lrd_rsp_next;
  logic [BANKS-1:0][LANES-1:0] lrsp_valid;
  logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry;
  logic [LANES*CELL_WIDTH-1:0] lrsp_next;
  logic [LANES-1:0] answer_done;
  logic [LANES-1:0] read_done;

  qdm_link_return u_link_return (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (port_reset_n),
    .relay_valid   (relay_valid),
    .relay_addr    (relay_addr),
    .relay_entry   (relay_entry),
    .relay_bank    (relay_bank),
    .answer_valid  (answer_valid),
    .answer_cfg    (answer_cfg),
    .lrd_req_valid (lrd_req_valid),
    .lrd_req_addr  (lrd_req_addr),
    .lrd_rsp_valid (lrd_rsp_valid),
    .lrd_rsp_next  (lrd_rsp_next),
    .lrsp_valid    (lrsp_valid),
    .lrsp_entry    (lrsp_entry),
    .lrsp_next     (lrsp_next),
    .answer_done   (answer_done),
    .read_done     (read_done)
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

  // what the edge after this cycle's inputs must show
  logic [LANES-1:0] expect_req_valid;
  logic [LANES*CELL_WIDTH-1:0] expect_req_addr;
  logic [BANKS-1:0][LANES-1:0] expect_lrsp_valid;
  logic [LANES*ENTRY_WIDTH-1:0] expect_lrsp_entry;
  logic [LANES*CELL_WIDTH-1:0] expect_lrsp_next;
  logic [LANES-1:0] expect_answer_done;
  logic [LANES-1:0] expect_read_done;
  bit check_lrsp;

  longint now;
  int checks;
  int errors;
  int routed;
  int dropped;
  int strays;
  int answers_done;
  int config_answers;
  int full_pushes;
  int outstanding [LANES];
  int most_on_lane;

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
    if (answer_done !== expect_answer_done) begin
      fail($sformatf("answer_done %b, expected %b", answer_done, expect_answer_done));
    end
    if (read_done !== expect_read_done) begin
      fail($sformatf("read_done %b, expected %b", read_done, expect_read_done));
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

  // One cycle of traffic: answers due now, then new reads at the given rate and latency range. A lane
  // issues no read while it has PLACES outstanding, as the west ports' limit ensures in the top.
  task automatic cycle(int issue_percent, int latency_low, int latency_high, bit issue_allowed, bit stray_allowed,
                       int lanes = LANES);
    expect_lrsp_valid = '0;
    expect_read_done = '0;
    lrd_rsp_valid = '0;
    relay_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (answers[lane].size() != 0 && answers[lane][0].due <= now) begin
        read_t answer;
        answer = answers[lane].pop_front();
        lrd_rsp_valid[lane] = 1'b1;
        lrd_rsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = answer.next;
        if (answer.counted) begin
          expect_lrsp_valid[answer.pair / 16][lane] = 1'b1;
          expect_lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] = ENTRY_WIDTH'(answer.pair % 16);
          expect_lrsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = answer.next;
          expect_read_done[lane] = reset_n;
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
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_allowed && lane < lanes && outstanding[lane] < PLACES && below(100) < issue_percent) begin
        int pair;
        pair = below(BANKS * PENDING_ENTRIES);
        relay_valid[lane] = 1'b1;
        relay_bank[lane] = 3'(pair / 16);
        relay_entry[lane] = ENTRY_WIDTH'(pair % 16);
        relay_addr[lane] = CELL_WIDTH'(below(1 << 17));
        // a read that the port reset keeps off the pins is never answered
        if (reset_n && port_reset_n) begin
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
          if (outstanding[lane] == PLACES - 1 && expect_read_done[lane]) begin
            full_pushes++;
          end
          outstanding[lane]++;
          if (outstanding[lane] > most_on_lane) begin
            most_on_lane = outstanding[lane];
          end
        end
      end
    end

    // dequeue answers beside the reads, lane 0 with a configuration answer now and then
    answer_valid = '0;
    answer_cfg = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      answer_valid[lane] = relay_valid[lane] || below(100) < 40;
    end
    if (!relay_valid[0] && answer_valid[0] && below(4) == 0) begin
      answer_cfg = 1'b1;
      config_answers++;
    end else if (below(8) == 0) begin
      // the flag is read on lane 0 alone
      answer_cfg = !answer_valid[0];
    end
    expect_answer_done = answer_valid & ~relay_valid & {LANES{reset_n}};
    expect_answer_done[0] = expect_answer_done[0] && !answer_cfg;
    for (int lane = 0; lane < LANES; lane++) begin
      answers_done += int'(expect_answer_done[lane]);
    end

    expect_req_valid = relay_valid & {LANES{reset_n && port_reset_n}};
    expect_req_addr = relay_addr;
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

  // every lane issues in every cycle that it may, at one latency
  task automatic steady(int latency, int cycles, int lanes);
    for (int n = 0; n < cycles; n++) begin
      cycle(100, latency, latency, 1'b1, 1'b0, lanes);
    end
    drain();
  endtask

  task automatic drain();
    while (answers[0].size() != 0 || answers[1].size() != 0 || answers[2].size() != 0 || answers[3].size() != 0) begin
      cycle(0, 1, 1, 1'b0, 1'b0);
    end
    cycle(0, 1, 1, 1'b0, 1'b0);
  endtask

  initial begin
    state = 64'h6A09_E667_F3BC_C908;
    now = 0;
    checks = 0;
    errors = 0;
    routed = 0;
    dropped = 0;
    strays = 0;
    answers_done = 0;
    config_answers = 0;
    full_pushes = 0;
    most_on_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane] = 0;
      last_due[lane] = 0;
    end
    relay_valid = '0;
    relay_addr = '0;
    relay_entry = '0;
    relay_bank = '0;
    answer_valid = '0;
    answer_cfg = 1'b0;
    lrd_rsp_valid = '0;
    lrd_rsp_next = '0;
    expect_req_valid = '0;
    expect_req_addr = '0;
    expect_lrsp_valid = '0;
    expect_lrsp_entry = '0;
    expect_lrsp_next = '0;
    expect_answer_done = '0;
    expect_read_done = '0;
    check_lrsp = 1'b0;
    port_reset_n = 1'b0;
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    port_reset_n = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    check_lrsp = 1'b1;

    // latencies of 1 to 4, then 5 to 16, then up to 400 with every place in use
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
    drain();

    // back to back on every lane at each latency from 1 to 40, then at 120 on one lane and on all
    for (int latency = 1; latency <= 40; latency++) begin
      steady(latency, 200, LANES);
    end
    steady(120, 600, 1);
    steady(120, 600, LANES);

    // sparse reads, so that stray answers meet empty lanes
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

    $display("link_return: %0d checks, %0d answers routed, %0d dropped (%0d stray), at most %0d reads outstanding on a lane, %0d errors",
             checks, routed, dropped, strays, most_on_lane, errors);
    $display("link_return: %0d pushes onto a full list with a pop, %0d answers without a read, %0d configuration answers",
             full_pushes, answers_done, config_answers);
    if (errors != 0 || most_on_lane != PLACES || full_pushes == 0 || dropped == 0 || strays == 0
        || config_answers == 0) begin
      $fatal(1, "link_return: FAIL");
    end
    $display("link_return: PASS");
    $finish;
  end

endmodule
