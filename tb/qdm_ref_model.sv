package qdm_ref_model;

  localparam int QUEUES = 4096;
  localparam int CELLS = 131072;
  localparam int BANKS = 8;
  localparam longint REFILL_MAX = 2097151;
  localparam longint CREDIT_FLOOR = -2097152;
  localparam longint NEVER = -1000000;

  localparam int OK = 0;
  localparam int LAST = 1;
  localparam int EMPTY = 2;
  localparam int RETRY = 3;
  localparam int PAUSED = 4;
  localparam int FAILED = 5;
  localparam int NOPROFILE = 6;
  localparam int ERROR = 7;

  // credit sign expectations
  localparam int SIGN_CLEAR = 0;
  localparam int SIGN_SET = 1;
  localparam int SIGN_EITHER = 2;

  // configuration answer checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_NONE = 2;

  int errors = 0;
  string label = "setup";
  longint cycle = 0;

  // profile count, 64 until read from the design
  int profile_limit = 64;
  bit profile_limit_known = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d [%s] %s", cycle, label, message);
  endfunction

  function automatic void bench_fault(string message);
    fail({"testbench sequence broke its own rule: ", message});
  endfunction

  // SECDED (64,57) and the 7-bit pointer check

  int position[57];

  function automatic void init_positions();
    int n = 0;
    for (int v = 3; n < 57; v++) begin
      if ((v & (v - 1)) != 0) begin
        position[n] = v;
        n++;
      end
    end
  endfunction

  function automatic logic [63:0] encode(logic [56:0] data);
    logic [5:0] check = 0;
    for (int j = 0; j < 57; j++)
      if (data[j])
        check ^= position[j][5:0];
    return {^{check, data}, check, data};
  endfunction

  function automatic void decode(logic [63:0] word, output logic [56:0] data, output bit corrected,
                                 output bit uncorrectable);
    logic [5:0] syndrome = word[62:57];
    bit parity = ^word;
    for (int j = 0; j < 57; j++)
      if (word[j])
        syndrome ^= position[j][5:0];
    data = word[56:0];
    corrected = 0;
    uncorrectable = 0;
    if (parity) begin
      corrected = 1;
      for (int j = 0; j < 57; j++)
        if (position[j] == int'(syndrome))
          data[j] = ~data[j];
    end else if (syndrome != 0) begin
      uncorrectable = 1;
    end
  endfunction

  function automatic logic [6:0] pointer_check(logic [34:0] x);
    logic [5:0] hamming = 0;
    for (int j = 0; j < 35; j++)
      if (x[j])
        hamming ^= position[j][5:0];
    return {^{hamming, x}, hamming};
  endfunction

  function automatic void pointer_decode(logic [34:0] x, logic [6:0] check, output logic [34:0] fixed,
                                         output bit bad);
    logic [5:0] syndrome = check[5:0];
    bit parity = ^{x, check};
    bit found = 0;
    for (int j = 0; j < 35; j++)
      if (x[j])
        syndrome ^= position[j][5:0];
    fixed = x;
    bad = 0;
    if (parity) begin
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
        for (int j = 0; j < 35; j++) begin
          if (position[j] == int'(syndrome)) begin
            fixed[j] = ~fixed[j];
            found = 1;
          end
        end
        if (!found)
          bad = 1;
      end
    end else if (syndrome != 0) begin
      bad = 1;
    end
  endfunction

  // descriptor state
  int q_head[QUEUES];
  int q_tail[QUEUES];
  int q_length[QUEUES];
  bit q_nonempty[QUEUES];
  bit q_paused[QUEUES];
  bit q_failed[QUEUES];
  bit q_pointers_known[QUEUES];
  int q_profile[QUEUES];
  bit q_lost[QUEUES];

  // credit is kept as an interval, anchored where it was last exact or clamped
  bit q_credit_unknown[QUEUES];
  longint q_anchor_low[QUEUES];
  longint q_anchor_high[QUEUES];
  longint q_anchor_time_low[QUEUES];
  longint q_anchor_time_high[QUEUES];
  longint q_cost[QUEUES];
  longint q_last_low[QUEUES];
  longint q_last_high[QUEUES];
  longint q_time_low[QUEUES];
  longint q_time_high[QUEUES];
  // edge before which no scrub can reach the queue, when the bench knows one
  longint q_unscrubbed_until[QUEUES];

  // edge at which the successor of a pending head reaches the lrd_rsp port register
  longint q_successor_edge[QUEUES];
  longint q_dequeue_slot[QUEUES];

  // injected storage faults not yet met by an operation
  int q_fault_word[QUEUES];
  logic [63:0] q_fault_flips[QUEUES];
  longint q_fault_slot_low[QUEUES];
  longint q_fault_slot_high[QUEUES];

  // reconciliation in progress
  bit q_reconcile[QUEUES];
  bit q_reconcile_fail[QUEUES];
  int q_reconcile_delta[QUEUES];
  bit q_reconcile_walk[QUEUES];
  // second error in a queue under walk: the length register since its notice, and the next walk
  int q_stored_length[QUEUES];
  bit q_rewalk[QUEUES];
  int q_rewalk_delta[QUEUES];
  // reconciliation whose adjustment the bench checks itself
  bit q_delta_free[QUEUES];
  int last_delta = 0;
  longint q_settle_until[QUEUES];

  int link_next[CELLS];
  int profile_rate[BANKS][64];
  int profile_burst[BANKS][64];

  function automatic void reset_state();
    for (int q = 0; q < QUEUES; q++) begin
      q_head[q] = 0;
      q_tail[q] = 0;
      q_length[q] = 0;
      q_nonempty[q] = 0;
      q_paused[q] = 0;
      q_failed[q] = 0;
      q_pointers_known[q] = 1;
      q_profile[q] = 0;
      q_lost[q] = 0;
      q_credit_unknown[q] = 0;
      q_anchor_low[q] = 0;
      q_anchor_high[q] = 0;
      q_anchor_time_low[q] = 0;
      q_anchor_time_high[q] = 0;
      q_cost[q] = 0;
      q_last_low[q] = 0;
      q_last_high[q] = 0;
      q_time_low[q] = 0;
      q_time_high[q] = 0;
      q_unscrubbed_until[q] = NEVER;
      q_successor_edge[q] = NEVER;
      q_dequeue_slot[q] = NEVER;
      q_fault_word[q] = -1;
      q_fault_flips[q] = 0;
      q_fault_slot_low[q] = 0;
      q_fault_slot_high[q] = 0;
      q_reconcile[q] = 0;
      q_reconcile_fail[q] = 0;
      q_reconcile_delta[q] = 0;
      q_reconcile_walk[q] = 0;
      q_stored_length[q] = -1;
      q_rewalk[q] = 0;
      q_rewalk_delta[q] = 0;
      q_delta_free[q] = 0;
      q_settle_until[q] = NEVER;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 64; p++) begin
        profile_rate[b][p] = 0;
        profile_burst[b][p] = 0;
      end
    end
  endfunction

  function automatic void init();
    init_positions();
    reset_state();
    for (int c = 0; c < CELLS; c++)
      link_next[c] = 0;
  endfunction

  function automatic bit profile_valid(int p);
    return p < profile_limit;
  endfunction

  function automatic longint rate_of(int q);
    int b = q % BANKS;
    int p = q_profile[q];
    if (!profile_valid(p))
      return 0;
    return longint'(profile_rate[b][p] & 255) << ((profile_rate[b][p] >> 8) & 15);
  endfunction

  function automatic longint ceiling_of(int q);
    int b = q % BANKS;
    int p = q_profile[q];
    if (!profile_valid(p))
      return 1023;
    return (longint'(profile_burst[b][p]) << 10) + 1023;
  endfunction

  function automatic longint clamp(longint value, longint ceiling);
    if (value > ceiling)
      return ceiling;
    if (value < CREDIT_FLOOR)
      return CREDIT_FLOOR;
    return value;
  endfunction

  function automatic longint positive(longint value);
    return value < 0 ? 0 : value;
  endfunction

  function automatic void credit_exact(int q, longint value, longint now_low, longint now_high);
    q_credit_unknown[q] = 0;
    q_anchor_low[q] = value;
    q_anchor_high[q] = value;
    q_anchor_time_low[q] = now_low;
    q_anchor_time_high[q] = now_high;
    q_cost[q] = 0;
    q_last_low[q] = value;
    q_last_high[q] = value;
    q_time_low[q] = now_low;
    q_time_high[q] = now_high;
  endfunction

  // refill and charge of one operation. A scrub between operations changes the result only near
  // a clamp or a saturated refill, and then only lowers it.
  function automatic int credit_step(int q, longint now_low, longint now_high, longint charge);
    longint rate = rate_of(q);
    longint ceiling = ceiling_of(q);
    longint low;
    longint high;
    longint step_high;
    if (q_credit_unknown[q]) begin
      q_time_low[q] = now_low;
      q_time_high[q] = now_high;
      return SIGN_EITHER;
    end
    low = q_anchor_low[q] + rate * positive(now_low - q_anchor_time_high[q]) - q_cost[q] - charge;
    high = q_anchor_high[q] + rate * positive(now_high - q_anchor_time_low[q]) - q_cost[q] - charge;
    step_high = rate * positive(now_high - q_time_low[q]);
    if (high + charge <= ceiling && low >= CREDIT_FLOOR && step_high <= REFILL_MAX) begin
      q_cost[q] += charge;
    end else begin
      longint refill_low = rate * positive(now_low - q_time_high[q]);
      if (refill_low > REFILL_MAX)
        refill_low = REFILL_MAX;
      low = clamp(q_last_low[q] + refill_low - charge, ceiling);
      high = clamp(q_last_high[q] + step_high - charge, ceiling);
      if (q_last_high[q] + step_high > ceiling && clamp(ceiling - charge, ceiling) < low)
        low = clamp(ceiling - charge, ceiling);
      q_anchor_low[q] = low;
      q_anchor_high[q] = high;
      q_anchor_time_low[q] = now_low;
      q_anchor_time_high[q] = now_high;
      q_cost[q] = 0;
    end
    q_last_low[q] = low;
    q_last_high[q] = high;
    q_time_low[q] = now_low;
    q_time_high[q] = now_high;
    if (high < 0)
      return SIGN_SET;
    if (low >= 0)
      return SIGN_CLEAR;
    return SIGN_EITHER;
  endfunction

  function automatic void mark_profile_users(int bank, int p);
    for (int index = 0; index < 512; index++) begin
      int q = index * BANKS + bank;
      if (q_profile[q] == p)
        q_credit_unknown[q] = 1;
    end
  endfunction

  function automatic logic [56:0] codeword0(int q);
    logic [6:0] check = pointer_check({q_nonempty[q], 17'(q_tail[q]), 17'(q_head[q])});
    return {check[1:0], q_failed[q], q_paused[q], q_nonempty[q], 18'(q_length[q]), 17'(q_tail[q]),
            17'(q_head[q])};
  endfunction

  // an injected fault is met by the first operation that reads the macro
  function automatic void meet_fault(int q);
    int flips;
    int word;
    logic [56:0] clean;
    logic [56:0] raw;
    logic [6:0] check;
    logic [34:0] fixed;
    bit bad;
    flips = $countones(q_fault_flips[q]);
    word = q_fault_word[q];
    q_fault_word[q] = -1;
    if (flips < 2)
      return;
    if (word == 1) begin
      q_lost[q] = 1;
      q_profile[q] = 63;
      credit_exact(q, 0, 0, 0);
      return;
    end
    // A second error in the queue under walk keeps it paused for a new walk, whose adjustment is
    // the length register since the first notice less its corrupted value.
    if (q_reconcile[q] && q_stored_length[q] >= 0) begin
      logic [17:0] stored = 18'(q_stored_length[q]);
      if (q_fault_flips[q][63:52] != 0 || q_fault_flips[q][33:0] != 0)
        bench_fault("second error outside the length of a queue under walk");
      q_rewalk[q] = 1;
      q_rewalk_delta[q] = q_stored_length[q] - int'(stored ^ q_fault_flips[q][51:34]);
      q_stored_length[q] = int'(stored ^ q_fault_flips[q][51:34]);
      return;
    end
    clean = codeword0(q);
    raw = clean ^ q_fault_flips[q][56:0];
    check = pointer_check({clean[52], clean[33:0]});
    if (!q_pointers_known[q])
      bench_fault("double error on a queue whose pointers the model does not know");
    if (raw[54:53] != clean[54:53])
      bench_fault("double error on the paused or failed flag");
    if (q_paused[q] || q_reconcile[q])
      bench_fault("double error on a queue that is already paused");
    pointer_decode({raw[52], raw[33:0]}, {check[6:2], raw[56:55]}, fixed, bad);
    q_paused[q] = 1;
    if (bad) begin
      q_failed[q] = 1;
      q_nonempty[q] = 0;
      q_head[q] = 0;
      q_tail[q] = 0;
    end
    q_reconcile[q] = 1;
    q_reconcile_fail[q] = bad;
    q_reconcile_walk[q] = !bad && q_nonempty[q] && q_length[q] > 1 && q_head[q] != q_tail[q];
    if (bad) begin
      q_reconcile_delta[q] = -int'(raw[51:34]);
    end else begin
      if (fixed != {clean[52], clean[33:0]})
        fail($sformatf("model: pointer check restored %h, expected %h", fixed, {clean[52], clean[33:0]}));
      q_reconcile_delta[q] = q_length[q] - int'(raw[51:34]);
    end
  endfunction

  // an upset in the macro itself, with no operation of the queue in flight, is met at once
  // because a scrub may read the row before any command does
  function automatic void upset(int q, int word, logic [63:0] flips);
    if (q_fault_word[q] >= 0)
      bench_fault($sformatf("upset on queue %0d with an injected fault still in the macro", q));
    q_fault_word[q] = word;
    q_fault_flips[q] = flips;
    meet_fault(q);
  endfunction

  // operations within six slots of an injection take the clean value by forwarding and
  // rewrite the row, so the fault is gone
  function automatic void touch(int q, longint slot_low, longint slot_high);
    if (q_fault_word[q] >= 0) begin
      if (slot_high <= q_fault_slot_low[q] + 6) begin
        q_fault_word[q] = -1;
      end else if (slot_low > q_fault_slot_high[q] + 6) begin
        meet_fault(q);
      end else begin
        bench_fault($sformatf("queue %0d touched at an uncertain distance from its injection", q));
        q_fault_word[q] = -1;
      end
    end
  endfunction

  function automatic void check_settled(int q, longint accepted);
    if (accepted < q_settle_until[q])
      bench_fault($sformatf("queue %0d used before its fix had surely landed", q));
  endfunction

  function automatic void enqueue(int q, int pointer, longint slot, longint now_low, longint now_high,
                                  output bit link, output int address, output int next);
    int sign;
    touch(q, slot, slot);
    // the sequence keeps these before the notice, which drops them and reports them
    if (q_reconcile[q] && q_reconcile_fail[q])
      q_reconcile_delta[q]--;
    if (q_stored_length[q] >= 0)
      q_stored_length[q]++;
    link = 0;
    address = 0;
    next = 0;
    if (!q_nonempty[q]) begin
      if (q_reconcile[q] && !q_reconcile_fail[q])
        bench_fault($sformatf("enqueue on empty queue %0d during reconciliation", q));
      q_head[q] = pointer;
      q_tail[q] = pointer;
      q_length[q]++;
      q_nonempty[q] = 1;
      q_pointers_known[q] = 1;
    end else begin
      link = 1;
      address = q_tail[q];
      next = pointer;
      link_next[q_tail[q]] = pointer;
      q_tail[q] = pointer;
      q_length[q]++;
    end
    sign = credit_step(q, now_low, now_high, 0);
  endfunction

  // A dequeue with a dequeue of its queue that was not RETRY one or two bank slots ahead is RETRY,
  // ahead of the FAILED, PAUSED, NOPROFILE and EMPTY checks. The successor is usable by a dequeue
  // whose prepare register loads two edges after it reaches the lrd_rsp port register, four edges
  // after the bank slot. The slot is the bench's estimate, so the bench settles RETRY against an
  // answer without a cell (idle_status) from the slots that the answers show, and checks that they
  // agree with the estimate where a cell was at stake (cell_unless_near).
  function automatic void dequeue(int q, longint accepted, longint slot, int latency, longint now_low,
                                  longint now_high, output int status, output int pointer, output int sign, output bit link,
                                  output int address, output bit sensitive, output bit near,
                                  output int idle_status, output bit cell_unless_near);
    touch(q, slot, slot);
    check_settled(q, accepted);
    pointer = 0;
    sign = SIGN_CLEAR;
    link = 0;
    address = 0;
    sensitive = 0;
    near = slot - q_dequeue_slot[q] <= 2;
    idle_status = -1;
    cell_unless_near = 0;
    if (q_failed[q])
      idle_status = FAILED;
    else if (q_paused[q])
      idle_status = PAUSED;
    else if (q_lost[q])
      idle_status = NOPROFILE;
    else if (!q_nonempty[q])
      idle_status = EMPTY;
    if (near) begin
      status = RETRY;
      cell_unless_near = idle_status < 0 && slot + 4 >= q_successor_edge[q] + 2;
    end else if (idle_status >= 0) begin
      status = idle_status;
    end else if (slot + 4 < q_successor_edge[q] + 2) begin
      status = RETRY;
      sensitive = 1;
    end else begin
      cell_unless_near = 1;
      pointer = q_head[q];
      if (q_length[q] == 1) begin
        status = LAST;
        q_nonempty[q] = 0;
        q_length[q] = 0;
        q_head[q] = 0;
        q_tail[q] = 0;
      end else begin
        status = OK;
        if (q_length[q] >= 3) begin
          link = 1;
          address = q_head[q];
          q_successor_edge[q] = slot + 9 + latency;
        end
        q_head[q] = link_next[q_head[q]];
        q_length[q]--;
      end
      sign = credit_step(q, now_low, now_high, 1024);
    end
    // an answer without a cell may also refill, which the bounds take like a scrub
    if (status != RETRY)
      q_dequeue_slot[q] = slot;
  endfunction

  // the link read of an earlier dequeue was seen, so the successor edge is known
  function automatic void successor_seen(int q, longint arrival);
    q_successor_edge[q] = arrival;
  endfunction

  function automatic bit surely_pending(int q, longint prepare_high);
    return prepare_high < q_successor_edge[q] + 2;
  endfunction

  function automatic bit surely_settled(int q, longint prepare_low);
    return prepare_low >= q_successor_edge[q] + 2;
  endfunction

  // configuration beat, whose slot is known only within a few edges
  function automatic void configure(int bank, int argument, int opcode, int data, longint accepted,
                                    longint slot_low, longint slot_high, longint now_low, longint now_high,
                                    output int status, output bit status_either, output int check,
                                    output longint value, output longint low, output longint high,
                                    output longint mask);
    int q = argument * BANKS + bank;
    int p = argument & 63;
    status = OK;
    status_either = 0;
    check = CHECK_EXACT;
    value = 0;
    low = 0;
    high = 0;
    mask = 17'h1FFFF;
    case (opcode)
      0: begin
        int field = data & 7;
        bit unscrubbed = slot_high + 4 < q_unscrubbed_until[q];
        // the read writes its row back like any operation, and a single error changes nothing
        if (q_fault_word[q] >= 0 && $countones(q_fault_flips[q]) == 1)
          touch(q, slot_low, slot_high);
        if (q_fault_word[q] >= 0)
          bench_fault($sformatf("read of queue %0d with an injected fault still in the macro", q));
        case (field)
          0, 1: begin
            value = field == 0 ? q_head[q] : q_tail[q];
            if (!q_pointers_known[q] || q_reconcile[q])
              check = CHECK_NONE;
            if (field == 0 && surely_pending(q, slot_high + 4)) begin
              status = ERROR;
            end else if (field == 0 && !surely_settled(q, slot_low + 4)) begin
              status_either = 1;
              check = CHECK_NONE;
            end
          end
          2: begin
            value = q_length[q] & 17'h1FFFF;
            if (q_reconcile[q] || slot_low < q_settle_until[q])
              check = CHECK_NONE;
          end
          3: begin
            value = (((q_length[q] >> 17) & 1) << 9) | (q_failed[q] << 8) | (q_paused[q] << 7) |
                    (q_nonempty[q] << 6) | q_profile[q];
            if (q_reconcile[q])
              mask = 10'h17F;
            if (slot_low < q_settle_until[q])
              mask = 10'h03F;
          end
          4, 5: begin
            longint credit_low = q_last_low[q];
            longint credit_high = q_last_high[q] + rate_of(q) * positive(now_high - q_time_low[q]);
            if (credit_high > ceiling_of(q) && q_last_high[q] <= ceiling_of(q))
              credit_high = ceiling_of(q);
            if (credit_high < q_last_high[q] || unscrubbed)
              credit_high = q_last_high[q];
            if (q_credit_unknown[q]) begin
              check = CHECK_NONE;
            end else if (field == 4) begin
              check = CHECK_RANGE;
              low = credit_low >>> 5;
              high = credit_high >>> 5;
            end else if ((credit_low >>> 5) == (credit_high >>> 5)) begin
              check = CHECK_RANGE;
              low = credit_low & 31;
              high = credit_high & 31;
            end else begin
              check = CHECK_NONE;
            end
          end
          default: begin
            longint time_low = q_time_low[q];
            longint time_high = unscrubbed ? q_time_high[q] : now_high;
            if (q_credit_unknown[q] && q_lost[q]) begin
              check = CHECK_NONE;
            end else if (field == 6) begin
              check = CHECK_RANGE;
              low = time_low >> 7;
              high = time_high >> 7;
            end else if ((time_low >> 7) == (time_high >> 7)) begin
              check = CHECK_RANGE;
              low = time_low & 127;
              high = time_high & 127;
            end else begin
              check = CHECK_NONE;
            end
          end
        endcase
      end
      1: begin
        int new_profile = data & 63;
        if (q_fault_word[q] >= 0)
          bench_fault($sformatf("profile set on queue %0d with an injected fault still in the macro", q));
        if (!profile_limit_known && new_profile >= 16) begin
          bench_fault("profile number above 15 used before the profile count was read");
        end else if (!profile_valid(new_profile)) begin
          status = ERROR;
        end else begin
          q_profile[q] = new_profile;
          q_lost[q] = 0;
          credit_exact(q, 0, now_low, now_high);
        end
      end
      2: begin
        if (q_fault_word[q] >= 0)
          bench_fault($sformatf("reset of queue %0d with an injected fault still in the macro", q));
        if (slot_low < q_settle_until[q])
          bench_fault($sformatf("reset of queue %0d before its fix had surely landed", q));
        if (!surely_pending(q, slot_high + 4) && !surely_settled(q, slot_low + 4))
          bench_fault($sformatf("reset of queue %0d near the arrival of its pending head", q));
        if (q_paused[q] || surely_pending(q, slot_high + 4)) begin
          status = ERROR;
          void'(credit_step(q, now_low, now_high, 0));
        end else begin
          q_head[q] = 0;
          q_tail[q] = 0;
          q_length[q] = 0;
          q_nonempty[q] = 0;
          q_failed[q] = 0;
          q_pointers_known[q] = 1;
          credit_exact(q, 0, now_low, now_high);
        end
      end
      3: begin
        int first = (data >> 6) & 63;
        int second = data & 63;
        // an entry stays live until its successor is in, written back, and six cycles more
        if (slot_high + 4 < q_successor_edge[q] + 2) begin
          status = ERROR;
        end else if (slot_low <= q_successor_edge[q] + 40) begin
          bench_fault($sformatf("injection on queue %0d near the end of its pending head", q));
        end else if (q_fault_word[q] >= 0) begin
          bench_fault($sformatf("second injection on queue %0d", q));
        end else begin
          q_fault_word[q] = (data >> 12) & 1;
          q_fault_flips[q] = (64'd1 << first) | (64'd1 << second);
          q_fault_slot_low[q] = slot_low;
          q_fault_slot_high[q] = slot_high;
        end
      end
      4: begin
        if (!profile_limit_known && p >= 16) begin
          status_either = 1;
          check = CHECK_NONE;
        end else if (!profile_valid(p)) begin
          status = ERROR;
        end else begin
          value = (data & 1) ? profile_burst[bank][p] : profile_rate[bank][p];
        end
      end
      5, 6: begin
        if (!profile_limit_known && p >= 16) begin
          status_either = 1;
        end else if (!profile_valid(p)) begin
          status = ERROR;
        end else begin
          if (opcode == 5)
            profile_rate[bank][p] = data & 12'hFFF;
          else
            profile_burst[bank][p] = data & 11'h7FF;
          mark_profile_users(bank, p);
        end
      end
      default: status = ERROR;
    endcase
  endfunction

  // a credit adjustment closes one reconciliation
  function automatic void adjustment(int qid, int delta, longint edge_index);
    if (!q_reconcile[qid]) begin
      fail($sformatf("credit adjustment for queue %0d that has no reconciliation open", qid));
      return;
    end
    last_delta = delta;
    if (delta != q_reconcile_delta[qid] && !q_delta_free[qid])
      fail($sformatf("credit adjustment for queue %0d is %0d, expected %0d", qid, delta,
                     q_reconcile_delta[qid]));
    q_delta_free[qid] = 0;
    // the fix of the first walk leaves the queue paused, and a new notice starts the second
    if (q_rewalk[qid]) begin
      q_rewalk[qid] = 0;
      q_reconcile_delta[qid] = q_rewalk_delta[qid];
      q_reconcile_walk[qid] = 1;
      q_stored_length[qid] = -1;
      return;
    end
    q_reconcile[qid] = 0;
    q_reconcile_walk[qid] = 0;
    q_paused[qid] = 0;
    q_settle_until[qid] = edge_index + 40;
    if (q_reconcile_fail[qid]) begin
      q_failed[qid] = 1;
      q_nonempty[qid] = 0;
      q_length[qid] = 0;
      q_head[qid] = 0;
      q_tail[qid] = 0;
    end
  endfunction

  // a walk read starts at the head of a queue being reconciled
  function automatic bit walk_start(int address);
    for (int q = 0; q < QUEUES; q++)
      if (q_reconcile[q] && q_reconcile_walk[q] && q_head[q] == address)
        return 1;
    return 0;
  endfunction

  function automatic int open_reconciles();
    int count = 0;
    for (int q = 0; q < QUEUES; q++)
      if (q_reconcile[q])
        count++;
    return count;
  endfunction


endpackage
