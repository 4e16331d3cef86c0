module lane_count_test;

  import qdm_pkg::*;

  localparam int LIMIT = 32;

  logic clk;
  logic reset_n;
  // outputs that this test does not look at
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] enq_ready;
  logic [2*LANES-1:0][QID_WIDTH-1:0] head_qid;
  logic [LANES-1:0][CELL_WIDTH-1:0] head_cell;
  logic head_cfg;
  logic [2*LANES-1:0] second_valid;
  logic [2*LANES-1:0][2:0] second_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] deq_valid;
  logic [LANES-1:0] deq_ready;
  logic [LANES*QID_WIDTH-1:0] deq_qid;
  logic [LANES-1:0] answer_done;
  logic [LANES-1:0] read_done;
  logic [BANKS-1:0] bank_ready;
  logic [2*LANES-1:0] head_valid;

  // every head is granted at once, so only the count holds a dequeue lane's ready low
  qdm_west_ports u_west (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (reset_n),
    .enq_valid    ('0),
    .enq_ready    (enq_ready),
    .enq_qid      ('0),
    .enq_cell     ('0),
    .enq_cfg      (1'b0),
    .deq_valid    (deq_valid),
    .deq_ready    (deq_ready),
    .deq_qid      (deq_qid),
    .answer_done  (answer_done),
    .read_done    (read_done),
    .bank_ready   (bank_ready),
    .config_hold  (1'b0),
    .slot_hold    (1'b0),
    .head_taken   (head_valid),
    .head_valid   (head_valid),
    .head_qid     (head_qid),
    .head_cell    (head_cell),
    .head_cfg     (head_cfg),
    .second_valid (second_valid),
    .second_bank  (second_bank)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // ends of dequeues, by the cycle in which they are presented
  bit answer_at [LANES][longint];
  bit read_at [LANES][longint];

  longint now;
  int errors;
  int accepted;
  int held_low;
  int most;
  int counted [LANES];
  logic [LANES-1:0] ready_before;
  logic [LANES-1:0] took;
  logic [63:0] state;

  function automatic int below(int limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'(state[31:0] % 32'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", now, message);
    end
  endfunction

  // A dequeue ends after its answer, or after its link-read response, at most one of each per lane
  // and cycle. It stays counted until the edge after the one that takes its end.
  task automatic run(int cycles, int offer_percent, int delay_low, int delay_high);
    for (int n = 0; n < cycles; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        answer_done[lane] = answer_at[lane].exists(now);
        read_done[lane] = read_at[lane].exists(now);
        if (!deq_valid[lane] && below(100) < offer_percent) begin
          deq_valid[lane] = 1'b1;
          deq_qid[lane*QID_WIDTH +: QID_WIDTH] = QID_WIDTH'(below(1 << QID_WIDTH));
        end
      end
      ready_before = deq_ready;
      @(posedge clk);
      now++;
      for (int lane = 0; lane < LANES; lane++) begin
        took[lane] = deq_valid[lane] && ready_before[lane];
        if (took[lane]) begin
          longint due;
          bit read;
          due = now + longint'(delay_low) + longint'(below(delay_high - delay_low + 1));
          read = below(2) == 1;
          while (read ? read_at[lane].exists(due) : answer_at[lane].exists(due)) begin
            due++;
          end
          if (read) begin
            read_at[lane][due] = 1'b1;
          end else begin
            answer_at[lane][due] = 1'b1;
          end
          counted[lane]++;
          accepted++;
        end
        if (answer_at[lane].exists(now - 2)) begin
          counted[lane]--;
        end
        if (read_at[lane].exists(now - 2)) begin
          counted[lane]--;
        end
        if (counted[lane] > LIMIT) begin
          fail($sformatf("lane %0d has %0d dequeues counted", lane, counted[lane]));
        end
        if (counted[lane] > most) begin
          most = counted[lane];
        end
      end
      @(negedge clk);
      deq_valid = deq_valid & ~took;
      for (int lane = 0; lane < LANES; lane++) begin
        logic expected;
        expected = counted[lane] - int'(took[lane]) + int'(ready_before[lane]) < LIMIT;
        if (deq_ready[lane] !== expected) begin
          fail($sformatf("deq_ready[%0d] %b, expected %b with %0d counted", lane, deq_ready[lane], expected,
                         counted[lane]));
        end
        if (!deq_ready[lane]) begin
          held_low++;
        end
      end
    end
  endtask

  initial begin
    state = 64'h3C6E_F372_FE94_F82B;
    now = 0;
    errors = 0;
    accepted = 0;
    held_low = 0;
    most = 0;
    deq_valid = '0;
    deq_qid = '0;
    answer_done = '0;
    read_done = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      counted[lane] = 0;
    end
    reset_n = 1'b0;
    bank_ready = '0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    bank_ready = '1;
    while (deq_ready != '1) begin
      @(negedge clk);
    end

    // short lives never reach the limit, long ones hold it, then a mix
    run(3000, 100, 10, 25);
    if (held_low != 0) begin
      fail($sformatf("ready low in %0d lane cycles with dequeues ending within 25 cycles", held_low));
    end
    run(3000, 100, 30, 120);
    run(6000, 70, 1, 60);
    $display("lane_count: %0d dequeues, at most %0d counted on a lane, ready low in %0d lane cycles, %0d errors",
             accepted, most, held_low, errors);
    if (errors != 0 || most != LIMIT || held_low == 0) begin
      $fatal(1, "lane_count: FAIL");
    end
    $display("lane_count: PASS");
    $finish;
  end

endmodule
