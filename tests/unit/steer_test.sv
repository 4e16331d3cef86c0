module steer_test;

  import qdm_pkg::*;

  localparam int REQUESTS = 2 * LANES;
  localparam int SLOT_BOUND = 4;

  logic clk;
  logic reset_n;
  logic [LANES-1:0] enq_valid;
  logic [LANES-1:0] enq_ready;
  logic [LANES*QID_WIDTH-1:0] enq_qid;
  logic [LANES*CELL_WIDTH-1:0] enq_cell;
  logic enq_cfg;
  logic [LANES-1:0] deq_valid;
  logic [LANES-1:0] deq_ready;
  logic [LANES*QID_WIDTH-1:0] deq_qid;
  logic [BANKS-1:0] bank_ready;
  logic config_hold;
  logic slot_hold;
  logic [REQUESTS-1:0] head_taken;
  logic [REQUESTS-1:0] head_valid;
  logic [REQUESTS-1:0][QID_WIDTH-1:0] head_qid;
  logic [LANES-1:0][CELL_WIDTH-1:0] head_cell;
  logic head_cfg;
  logic [REQUESTS-1:0] second_valid;
  logic [REQUESTS-1:0][2:0] second_bank;
  logic [BANKS-1:0] slot_req;
  logic [BANKS-1:0] cmd_valid;
  logic [BANKS-1:0][1:0] cmd_op;
  logic [BANKS-1:0][1:0] cmd_lane;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] cmd_index;
  logic [BANKS-1:0][CELL_WIDTH-1:0] cmd_cell;
  logic [BANKS-1:0] slot_grant;

  qdm_west_ports u_west (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (reset_n),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_qid      (enq_qid),
    .enq_cell     (enq_cell),
    .enq_cfg      (enq_cfg),
    .deq_valid    (deq_valid),
    .deq_ready    (deq_ready),
    .deq_qid      (deq_qid),
    .answer_done  (deq_valid & deq_ready),
    .read_done    ('0),
    .bank_ready   (bank_ready),
    .config_hold  (config_hold),
    .slot_hold    (slot_hold),
    .head_taken   (head_taken),
    .head_valid   (head_valid),
    .head_qid     (head_qid),
    .head_cell    (head_cell),
    .head_cfg     (head_cfg),
    .second_valid (second_valid),
    .second_bank  (second_bank)
  );

  qdm_steer u_steer (
    .clk          (clk),
    .reset_n      (reset_n),
    .head_valid   (head_valid),
    .head_qid     (head_qid),
    .head_cell    (head_cell),
    .head_cfg     (head_cfg),
    .second_valid (second_valid),
    .second_bank  (second_bank),
    .head_taken   (head_taken),
    .config_hold  (config_hold),
    .slot_hold    (slot_hold),
    .slot_req     (slot_req),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_lane     (cmd_lane),
    .cmd_index    (cmd_index),
    .cmd_cell     (cmd_cell),
    .slot_grant   (slot_grant)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // a request as the bank must receive it
  typedef struct {
    longint accepted;
    logic [1:0] op;
    logic [1:0] lane;
    logic [INDEX_WIDTH-1:0] index;
    logic [CELL_WIDTH-1:0] pointer;
  } request_t;

  // presented beats, held until accepted
  bit present [REQUESTS];
  logic [QID_WIDTH-1:0] present_qid [REQUESTS];
  logic [CELL_WIDTH-1:0] present_cell [LANES];
  bit present_cfg;

  // each bank must get its requests in acceptance order, lanes of one edge in lane order
  request_t waiting [BANKS][$];

  // slots owed to each bank, and the bank's request register
  int owed [BANKS];
  longint asked [BANKS];

  longint now;
  int checks;
  int errors;
  int commands;
  int slots;
  int holds;
  int longest;
  int late;
  logic [1:0] hold_history;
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

  // Traffic kinds. Rated: every lane busy on eight different banks, where every command must leave
  // two cycles after its acceptance. Random: banks drawn at random. Crowded: most beats on two banks,
  // so that lanes hold two requests and several lanes wait for one bank.
  bit [BANKS-1:0] used;

  localparam int RATED = 0;
  localparam int RANDOM = 1;
  localparam int CROWDED = 2;

  function automatic int pick_bank(int kind);
    int bank;
    if (kind == RATED) begin
      bank = below(BANKS);
      while (used[bank]) begin
        bank = (bank + 1) % BANKS;
      end
      used[bank] = 1'b1;
    end else if (kind == CROWDED) begin
      bank = below(4) == 0 ? below(BANKS) : 5 + below(2);
    end else begin
      bank = below(BANKS);
    end
    return bank;
  endfunction

  // new beats for free lanes, placed after the falling edge
  function automatic void place(int kind, int percent);
    used = '0;
    for (int request = 0; request < REQUESTS; request++) begin
      if (present[request]) begin
        used[present_qid[request][2:0]] = 1'b1;
      end
    end
    for (int request = 0; request < REQUESTS; request++) begin
      if (!present[request] && (kind == RATED || below(100) < percent)) begin
        logic [2:0] bank;
        bank = 3'(pick_bank(kind));
        present[request] = 1'b1;
        present_qid[request] = {INDEX_WIDTH'(below(1 << INDEX_WIDTH)), bank};
        if (request < LANES) begin
          present_cell[request] = CELL_WIDTH'(below(1 << CELL_WIDTH));
        end
        if (request == 0) begin
          present_cfg = kind != RATED && below(8) == 0;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enq_valid[lane] = present[lane];
      enq_qid[lane*QID_WIDTH +: QID_WIDTH] = present_qid[lane];
      enq_cell[lane*CELL_WIDTH +: CELL_WIDTH] = present_cell[lane];
      deq_valid[lane] = present[LANES+lane];
      deq_qid[lane*QID_WIDTH +: QID_WIDTH] = present_qid[LANES+lane];
    end
    enq_cfg = present_cfg;
  endfunction

  // the banks' slot requests: a bank asks while it is owed a slot, and drops the request on the grant
  function automatic void slot_requests(int per_mille);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (owed[bank] < 2 && below(1000) < per_mille) begin
        owed[bank]++;
      end
    end
  endfunction

  // one cycle: inputs after the falling edge, checks just before the rising edge
  task automatic cycle(int kind, int percent, int slot_per_mille);
    logic [BANKS-1:0] grant_seen;
    place(kind, percent);
    slot_requests(slot_per_mille);
    #4;
    grant_seen = slot_grant;

    // commands of this cycle, each the oldest request of its bank
    for (int bank = 0; bank < BANKS; bank++) begin
      if (slot_grant[bank] && cmd_valid[bank]) begin
        fail($sformatf("bank %0d has a slot grant and a command together", bank));
      end
      if (cmd_valid[bank]) begin
        request_t expected;
        commands++;
        if (waiting[bank].size() == 0) begin
          fail($sformatf("command for bank %0d with no request waiting", bank));
          continue;
        end
        expected = waiting[bank].pop_front();
        checks++;
        if (cmd_op[bank] !== expected.op || cmd_lane[bank] !== expected.lane || cmd_index[bank] !== expected.index
            || (expected.op != OP_DEQUEUE && cmd_cell[bank] !== expected.pointer)) begin
          fail($sformatf("bank %0d command op %0d lane %0d index %0d, expected op %0d lane %0d index %0d", bank,
                         cmd_op[bank], cmd_lane[bank], cmd_index[bank], expected.op, expected.lane, expected.index));
        end
        if (kind == RATED && now - expected.accepted != 2) begin
          fail($sformatf("bank %0d command %0d cycles after its acceptance at rated traffic", bank,
                         now - expected.accepted));
        end
      end
    end

    // slots, and the bound from the bank's request to the grant
    for (int bank = 0; bank < BANKS; bank++) begin
      if (slot_grant[bank]) begin
        int wait_cycles;
        slots++;
        wait_cycles = int'(now - asked[bank]);
        if (wait_cycles > longest) begin
          longest = wait_cycles;
        end
        if (!slot_req[bank] || wait_cycles > SLOT_BOUND) begin
          late++;
          fail($sformatf("bank %0d slot granted %0d cycles after its request", bank, wait_cycles));
        end
        owed[bank]--;
      end
    end
    // a hold serves every bank waiting two cycles later, so holds are at least three cycles apart
    if (slot_hold && (hold_history[0] || hold_history[1])) begin
      fail("west ports held twice within three cycles");
    end
    hold_history = {hold_history[0], slot_hold};
    holds += int'(slot_hold);

    // acceptances at the coming edge, enqueue lanes first
    for (int request = 0; request < REQUESTS; request++) begin
      bit ready;
      bit valid;
      ready = request < LANES ? enq_ready[request] : deq_ready[request-LANES];
      valid = request < LANES ? enq_valid[request] : deq_valid[request-LANES];
      if (ready && valid) begin
        request_t accepted;
        accepted.accepted = now;
        accepted.lane = 2'(request % LANES);
        accepted.index = present_qid[request][QID_WIDTH-1:3];
        accepted.pointer = request < LANES ? present_cell[request % LANES] : '0;
        if (request >= LANES) begin
          accepted.op = OP_DEQUEUE;
        end else if (request == 0 && present_cfg) begin
          accepted.op = OP_CONFIG;
        end else begin
          accepted.op = OP_ENQUEUE;
        end
        waiting[present_qid[request][2:0]].push_back(accepted);
        present[request] = 1'b0;
      end
    end

    @(posedge clk);
    now++;
    @(negedge clk);
    // the bank's request register, as loaded by the edge
    for (int bank = 0; bank < BANKS; bank++) begin
      logic request_next;
      request_next = owed[bank] > 0 && !grant_seen[bank];
      if (request_next && !slot_req[bank]) begin
        asked[bank] = now;
      end
      slot_req[bank] = request_next;
    end
  endtask

  task automatic run(int kind, int percent, int slot_per_mille, int cycles);
    for (int n = 0; n < cycles; n++) begin
      cycle(kind, percent, slot_per_mille);
    end
  endtask

  task automatic drain();
    for (int request = 0; request < REQUESTS; request++) begin
      present[request] = 1'b0;
    end
    present_cfg = 1'b0;
    run(RANDOM, 0, 0, 40);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (waiting[bank].size() != 0 || owed[bank] != 0) begin
        fail($sformatf("bank %0d: %0d requests never granted, %0d slots owed", bank, waiting[bank].size(),
                       owed[bank]));
      end
    end
  endtask

  initial begin
    int rated_holds;
    int rated_slots;

    state = 64'h3C6E_F372_FE94_F82B;
    now = 0;
    checks = 0;
    errors = 0;
    commands = 0;
    slots = 0;
    holds = 0;
    longest = 0;
    late = 0;
    hold_history = '0;
    for (int request = 0; request < REQUESTS; request++) begin
      present[request] = 1'b0;
      present_qid[request] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      present_cell[lane] = '0;
    end
    present_cfg = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      owed[bank] = 0;
      asked[bank] = 0;
    end
    enq_valid = '0;
    enq_qid = '0;
    enq_cell = '0;
    enq_cfg = 1'b0;
    deq_valid = '0;
    deq_qid = '0;
    slot_req = '0;
    bank_ready = '0;
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    bank_ready = '1;
    repeat (4) @(negedge clk);

    // rated traffic with slot requests: one ready drop per slot at most, no command delayed
    run(RATED, 100, 20, 20000);
    rated_holds = holds;
    rated_slots = slots;
    drain();

    // backlogs of every kind
    run(RANDOM, 70, 20, 20000);
    drain();
    run(CROWDED, 100, 20, 20000);
    drain();
    run(CROWDED, 100, 200, 5000);
    drain();
    run(RANDOM, 100, 1000, 2000);
    drain();

    $display("steer: %0d commands checked, %0d slots, longest %0d cycles from request to grant, %0d holds (%0d for %0d slots at rated traffic), %0d errors",
             checks, slots, longest, holds, rated_holds, rated_slots, errors);
    if (errors != 0 || checks < 100000 || rated_slots == 0 || rated_holds > rated_slots || late != 0) begin
      $fatal(1, "steer: FAIL");
    end
    $display("steer: PASS");
    $finish;
  end

endmodule
