`timescale 1ns/1ps

module qdm_tb;

  import qdm_ref_model::*;

  localparam int LANES = 4;
  localparam int BEAT_DELAY = 4;
  localparam int TIME_DELAY_MIN = 1;
  localparam int TIME_DELAY_MAX = 14;
  localparam int BURST = 15;

  // clocks and resets

  real period = 1.176;
  real ts_period = 3.2;
  real ts_phase = 0.37;
  real first_edge = 0.0;
  logic clk = 0;
  logic ts_clk = 0;
  logic rst_n = 0;
  logic ts_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    first_edge = period / 2.0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ts_phase);
    forever begin
      ts_clk = 1;
      #(ts_period / 2.0);
      ts_clk = 0;
      #(ts_period / 2.0);
    end
  end

  // design under test

  int latency = 1;
  int link_latency [5];
  logic [3:0] enq_valid;
  logic [3:0] enq_ready;
  logic [47:0] enq_qid;
  logic [67:0] enq_cell;
  logic enq_cfg;
  logic [3:0] deq_valid;
  logic [3:0] deq_ready;
  logic [47:0] deq_qid;
  logic [3:0] rsp_valid;
  logic [67:0] rsp_cell;
  logic [15:0] rsp_status;
  logic rsp_cfg;
  logic [3:0] lwr_valid;
  logic [67:0] lwr_addr;
  logic [67:0] lwr_next;
  logic [4:0] lrd_req_valid;
  logic [84:0] lrd_req_addr;
  logic [4:0] lrd_rsp_valid;
  logic [84:0] lrd_rsp_next;
  logic cadj_valid;
  logic [11:0] cadj_qid;
  logic [18:0] cadj_delta;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  qdm_top dut (
    .clk(clk),
    .ts_clk(ts_clk),
    .rst_n(rst_n),
    .ts_rst_n(ts_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_qid(enq_qid),
    .enq_cell(enq_cell),
    .enq_cfg(enq_cfg),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_qid(deq_qid),
    .rsp_valid(rsp_valid),
    .rsp_cell(rsp_cell),
    .rsp_status(rsp_status),
    .rsp_cfg(rsp_cfg),
    .lwr_valid(lwr_valid),
    .lwr_addr(lwr_addr),
    .lwr_next(lwr_next),
    .lrd_req_valid(lrd_req_valid),
    .lrd_req_addr(lrd_req_addr),
    .lrd_rsp_valid(lrd_rsp_valid),
    .lrd_rsp_next(lrd_rsp_next),
    .cadj_valid(cadj_valid),
    .cadj_qid(cadj_qid),
    .cadj_delta(cadj_delta)
  );

  qdm_buffer_manager buffer_manager (
    .clk(clk),
    .latency(link_latency),
    .lwr_valid(lwr_valid),
    .lwr_addr(lwr_addr),
    .lwr_next(lwr_next),
    .lrd_req_valid(lrd_req_valid),
    .lrd_req_addr(lrd_req_addr),
    .lrd_rsp_valid(lrd_rsp_valid),
    .lrd_rsp_next(lrd_rsp_next)
  );

  // link-read latency of each lane, one value for all unless spread
  bit latency_spread = 0;
  int short_percent = 0;
  int spread_latency [LANES];
  bit short_wanted [LANES];
  longint lane_arrival [LANES];
  longint reads_at [32];

  always_comb
    for (int lane = 0; lane < 5; lane++)
      link_latency[lane] = latency_spread && lane < LANES ? spread_latency[lane] : latency;

  // run settings

  string test_name = "workload";
  int seed = 1;
  int traced = -1;
  longint watchdog_cycles = 60000;
  bit strict_latency = 0;
  bit strict_beats = 0;
  int inject_slot_offset = -1;
  int stall_allowance = 24;

  // random numbers of the bench's own, so that runs repeat whatever seeds the simulator

  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  // presented requests, held until ready

  bit enq_present[LANES];
  int enq_present_qid[LANES];
  int enq_present_cell[LANES];
  bit cfg_present = 0;
  int cfg_present_beat = 0;
  bit deq_present[LANES];
  int deq_present_qid[LANES];

  // inputs change only after the falling edge, once the sequence has placed its requests
  initial begin
    enq_valid = '0;
    deq_valid = '0;
    enq_qid = '0;
    enq_cell = '0;
    deq_qid = '0;
    enq_cfg = 0;
  end

  always @(negedge clk) begin
    #(period / 8.0);
    for (int lane = 0; lane < LANES; lane++) begin
      enq_valid[lane] = enq_present[lane];
      enq_qid[lane*12 +: 12] = 12'(enq_present_qid[lane]);
      enq_cell[lane*17 +: 17] = 17'(enq_present_cell[lane]);
      deq_valid[lane] = deq_present[lane];
      deq_qid[lane*12 +: 12] = 12'(deq_present_qid[lane]);
    end
    enq_cfg = cfg_present;
  end

  // scoreboard expectations

  typedef struct {
    int head;
    int tail;
    int length;
    bit nonempty;
    longint successor_edge;
    longint dequeue_slot;
    bit credit_unknown;
    longint anchor_low;
    longint anchor_high;
    longint anchor_time_low;
    longint anchor_time_high;
    longint cost;
    longint last_low;
    longint last_high;
    longint time_low;
    longint time_high;
  } queue_state_t;

  typedef struct {
    longint accepted;
    longint slot;
    int qid;
    int status;
    int pointer;
    int sign;
    bit link;
    int address;
    bit sensitive;
    bit near;
    int idle_status;
    bit cell_unless_near;
    bit after_answer;
    longint previous_answer;
    int operations;
    queue_state_t prior;
  } response_t;

  typedef struct {
    longint accepted;
    int beat;
    int opcode;
    int field;
    int status;
    bit status_either;
    int check;
    longint value;
    longint low;
    longint high;
    longint mask;
    bit exact;
  } answer_t;

  typedef struct {
    longint accepted;
    longint slot;
    int qid;
    bit link;
    int address;
    int next;
    bit optional;
    int serial;
  } write_t;

  response_t response_expect[LANES][$];
  answer_t answer_expect[$];
  write_t write_expect[LANES][$];

  int answer_status[];
  int answer_latency[];
  longint answer_value[];
  bit answer_done[];
  int beats = 0;

  bit dequeue_busy[QUEUES];
  bit cell_live[CELLS];
  int next_cell = 1;

  // bank slots: the earliest each request can take, one per bank per cycle in acceptance and
  // lane order, and the slot of the last dequeue answered without RETRY, seen at the answers
  longint bank_slot_next[8];
  longint lane_slot_next[2 * LANES];
  longint answered_slot[QUEUES];
  longint near_retries = 0;

  // dequeues accepted and not yet answered, the edge of the last answer, and operations accepted,
  // per queue
  int dequeues_open[QUEUES];
  longint queue_answered_at[QUEUES];
  int operations_seen[QUEUES];
  bit retry_watch = 0;
  longint retries_after_answer = 0;

  // cycles in which every west ready output is low
  longint ready_drops = 0;
  longint last_drop = -1;

  longint cycle_count = -1;
  bit checking = 0;
  bit in_reset = 1;
  real core_release_time = 0.0;
  real ts_window_start[$];
  real ts_window_end[$];

  int walk_reads = 0;
  int walk_last = 0;
  bit walk_last_valid = 0;

  // figures
  longint window_start = -1;
  longint window_end = -1;
  longint window_enqueues = 0;
  longint window_dequeues = 0;
  longint latency_max = 0;
  longint latency_min = 0;
  longint latency_sum = 0;
  longint latency_count = 0;
  longint retry_count = 0;
  longint total_enqueues = 0;
  longint total_dequeues = 0;
  longint total_beats = 0;
  longint total_adjustments = 0;
  longint last_adjustment = -1;
  longint first_accept_after_reset = 0;
  longint beat_accepted_at = -10;
  bit hole_seen = 0;
  bit lane0_dequeue[longint];

  // a queue whose enqueues may or may not link, each either before or after its notice
  int watched = -1;
  int watched_cells[$];
  bit watched_linked[$];
  longint last_answer_edge = -1;
  longint answers_at[2];
  longint status_count[8];

  // timestamp ticks seen by the banks, as bounds

  function automatic longint ts_edges_until(real t);
    if (t < ts_phase)
      return 0;
    return longint'($floor((t - ts_phase) / ts_period)) + 1;
  endfunction

  function automatic real edge_time(longint edge_index);
    return first_edge + real'(edge_index) * period;
  endfunction

  function automatic longint ticks_between(real from, real to);
    if (to <= from)
      return 0;
    return ts_edges_until(to) - ts_edges_until(from);
  endfunction

  function automatic longint ticks_bound(real t, bit upper);
    longint count = ticks_between(core_release_time, t);
    for (int w = 0; w < ts_window_start.size(); w++) begin
      real start = ts_window_start[w];
      real stop = ts_window_end[w];
      if (start < core_release_time)
        start = core_release_time;
      if (start >= t)
        continue;
      if (!upper)
        stop = stop + 3.0 * ts_period;
      if (stop > t)
        stop = t;
      count -= ticks_between(start, stop);
      count += upper ? 1 : -1;
    end
    if (!upper)
      count -= 2;
    return count < 0 ? 0 : count;
  endfunction

  function automatic void now_bounds(longint prepare_low, longint prepare_high, output longint now_low,
                                     output longint now_high);
    now_low = ticks_bound(edge_time(prepare_low - TIME_DELAY_MAX), 0);
    now_high = ticks_bound(edge_time(prepare_high - TIME_DELAY_MIN), 1);
  endfunction

  // cells

  function automatic int allocate_cell();
    int pointer;
    do begin
      pointer = next_cell;
      next_cell = next_cell == CELLS - 1 ? 1 : next_cell + 1;
    end while (cell_live[pointer]);
    cell_live[pointer] = 1;
    return pointer;
  endfunction

  // a bank that got a dequeue in the previous cycle gets none in this one, which keeps its
  // pending-head table from running short (a dequeue that finds fewer than three free entries is RETRY)
  longint last_dequeue_cycle = -1;
  bit [7:0] dequeued_last = 0;
  bit [7:0] dequeued_now = 0;

  function automatic bit [7:0] dequeue_banks_blocked();
    if (last_dequeue_cycle != cycle_count) begin
      dequeued_last = last_dequeue_cycle == cycle_count - 1 ? dequeued_now : 8'd0;
      dequeued_now = 0;
      last_dequeue_cycle = cycle_count;
    end
    return dequeued_last;
  endfunction

  // requests are placed at the falling edge only

  function automatic void put_enqueue(int lane, int qid, int pointer);
    if (enq_present[lane])
      bench_fault($sformatf("enqueue lane %0d still busy", lane));
    enq_present[lane] = 1;
    enq_present_qid[lane] = qid;
    enq_present_cell[lane] = pointer;
    if (lane == 0)
      cfg_present = 0;
  endfunction

  function automatic void put_dequeue(int lane, int qid);
    void'(dequeue_banks_blocked());
    dequeued_now[qid & 7] = 1;
    if (deq_present[lane])
      bench_fault($sformatf("dequeue lane %0d still busy", lane));
    deq_present[lane] = 1;
    deq_present_qid[lane] = qid;
    dequeue_busy[qid] = 1;
  endfunction

  function automatic int put_beat(int bank, int argument, int opcode, int data);
    if (enq_present[0])
      bench_fault("configuration beat while enqueue lane 0 is busy");
    enq_present[0] = 1;
    cfg_present = 1;
    enq_present_qid[0] = argument * 8 + bank;
    enq_present_cell[0] = (opcode << 13) | (data & 13'h1FFF);
    cfg_present_beat = beats;
    if (beats >= answer_done.size()) begin
      answer_done = new[beats * 2 + 1024](answer_done);
      answer_status = new[beats * 2 + 1024](answer_status);
      answer_value = new[beats * 2 + 1024](answer_value);
      answer_latency = new[beats * 2 + 1024](answer_latency);
    end
    answer_done[beats] = 0;
    beats++;
    return beats - 1;
  endfunction

  task automatic go(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic enqueue_now(int lane, int qid);
    while (enq_present[lane])
      go();
    put_enqueue(lane, qid, allocate_cell());
  endtask

  task automatic dequeue_now(int lane, int qid);
    while (deq_present[lane])
      go();
    put_dequeue(lane, qid);
  endtask

  task automatic beat_wait(int bank, int argument, int opcode, int data, output int status,
                           output longint value);
    int beat_id;
    while (enq_present[0])
      go();
    beat_id = put_beat(bank, argument, opcode, data);
    while (!answer_done[beat_id]) begin
      go();
      if (cycle_count > watchdog_cycles)
        return;
    end
    status = answer_status[beat_id];
    value = answer_value[beat_id];
  endtask

  task automatic beat(int bank, int argument, int opcode, int data);
    int status;
    longint value;
    beat_wait(bank, argument, opcode, data, status, value);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (enq_present[lane] || deq_present[lane])
        return 0;
    return 1;
  endfunction

  function automatic bit expectations_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (response_expect[lane].size() != 0)
        return 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < write_expect[lane].size(); i++)
        if (write_expect[lane][i].link)
          return 0;
    return answer_expect.size() == 0;
  endfunction

  task automatic settle(int extra = 20);
    longint limit = cycle_count + 3000;
    while ((!lanes_idle() || !expectations_empty()) && cycle_count < limit)
      go();
    if (!lanes_idle() || !expectations_empty())
      fail("traffic did not drain");
    go(extra);
  endtask

  task automatic wait_reconciles(longint timeout);
    longint limit = cycle_count + timeout;
    while (open_reconciles() != 0 && cycle_count < limit)
      go();
    if (open_reconciles() != 0)
      fail($sformatf("%0d reconciliations still open after %0d cycles", open_reconciles(), timeout));
    go(45);
  endtask

  // checks at each rising edge

  function automatic int sign17(longint value);
    return (value & 17'h10000) != 0 ? int'(value) - 131072 : int'(value);
  endfunction

  // model state of one queue, kept at a dequeue's acceptance

  function automatic queue_state_t save_queue(int q);
    queue_state_t state;
    state.head = q_head[q];
    state.tail = q_tail[q];
    state.length = q_length[q];
    state.nonempty = q_nonempty[q];
    state.successor_edge = q_successor_edge[q];
    state.dequeue_slot = q_dequeue_slot[q];
    state.credit_unknown = q_credit_unknown[q];
    state.anchor_low = q_anchor_low[q];
    state.anchor_high = q_anchor_high[q];
    state.anchor_time_low = q_anchor_time_low[q];
    state.anchor_time_high = q_anchor_time_high[q];
    state.cost = q_cost[q];
    state.last_low = q_last_low[q];
    state.last_high = q_last_high[q];
    state.time_low = q_time_low[q];
    state.time_high = q_time_high[q];
    return state;
  endfunction

  function automatic void load_queue(int q, queue_state_t state);
    q_head[q] = state.head;
    q_tail[q] = state.tail;
    q_length[q] = state.length;
    q_nonempty[q] = state.nonempty;
    q_successor_edge[q] = state.successor_edge;
    q_dequeue_slot[q] = state.dequeue_slot;
    q_credit_unknown[q] = state.credit_unknown;
    q_anchor_low[q] = state.anchor_low;
    q_anchor_high[q] = state.anchor_high;
    q_anchor_time_low[q] = state.anchor_time_low;
    q_anchor_time_high[q] = state.anchor_time_high;
    q_cost[q] = state.cost;
    q_last_low[q] = state.last_low;
    q_last_high[q] = state.last_high;
    q_time_low[q] = state.time_low;
    q_time_high[q] = state.time_high;
  endfunction

  // A RETRY the model did not expect changed nothing in the design, so the model takes back the
  // dequeue. Enqueues of the queue since its acceptance have moved the tail and the credit, so
  // then only the head and length go back and the credit becomes unknown.
  function automatic void take_back(response_t expected);
    int q = expected.qid;
    if (expected.status == RETRY)
      return;
    if (operations_seen[q] == expected.operations) begin
      load_queue(q, expected.prior);
      return;
    end
    q_successor_edge[q] = expected.prior.successor_edge;
    q_dequeue_slot[q] = expected.prior.dequeue_slot;
    q_credit_unknown[q] = 1;
    if (expected.status == OK) begin
      q_head[q] = expected.pointer;
      q_length[q]++;
    end else if (expected.status == LAST) begin
      // the first enqueue since found the queue empty, and links to the cell that stayed instead
      if (q_nonempty[q]) begin
        int first_lane = -1;
        int first_index = 0;
        for (int lane = 0; lane < LANES; lane++)
          foreach (write_expect[lane][i])
            if (write_expect[lane][i].qid == q && !write_expect[lane][i].link &&
                write_expect[lane][i].accepted > expected.accepted &&
                (first_lane < 0 || write_expect[lane][i].accepted < write_expect[first_lane][first_index].accepted)) begin
              first_lane = lane;
              first_index = i;
            end
        if (first_lane >= 0) begin
          write_expect[first_lane][first_index].link = 1;
          write_expect[first_lane][first_index].address = expected.pointer;
          write_expect[first_lane][first_index].next = q_head[q];
        end
        link_next[expected.pointer] = q_head[q];
      end else begin
        q_tail[q] = expected.pointer;
      end
      q_head[q] = expected.pointer;
      q_length[q]++;
      q_nonempty[q] = 1;
    end
  endfunction

  function automatic void check_response(int lane, longint edge_index);
    response_t expected;
    int status = int'(rsp_status[lane*4 +: 3]);
    bit negative = rsp_status[lane*4 + 3];
    int pointer = int'(rsp_cell[lane*17 +: 17]);
    longint latency_seen;
    longint slot;
    bit near;
    if (response_expect[lane].size() == 0) begin
      fail($sformatf("response on lane %0d with no dequeue outstanding (status %0d cell %0d)", lane, status,
                     pointer));
      return;
    end
    expected = response_expect[lane].pop_front();
    dequeue_busy[expected.qid] = 0;
    dequeues_open[expected.qid]--;
    queue_answered_at[expected.qid] = edge_index;
    if (expected.qid == traced)
      $display("TRACE cycle %0d queue %0d answer lane %0d status %0d cell %0d, accepted %0d", edge_index, traced,
               lane, status, pointer, expected.accepted);
    latency_seen = edge_index - expected.accepted;
    slot = edge_index - 9;
    if (latency_seen < 11 || ((strict_latency || expected.sensitive) && slot != expected.slot))
      fail($sformatf("dequeue of queue %0d on lane %0d answered after %0d cycles, expected %0d", expected.qid,
                     lane, latency_seen, expected.slot + 9 - expected.accepted));

    // RETRY although accepted in or after the cycle of the queue's previous answer
    if (retry_watch && status == RETRY && expected.after_answer && latency <= 4) begin
      retries_after_answer++;
      retry_count++;
      status_count[RETRY]++;
      if (expected.previous_answer == NEVER)
        fail($sformatf("first dequeue of queue %0d on lane %0d, accepted at cycle %0d, answered RETRY", expected.qid,
                       lane, expected.accepted));
      else
        fail($sformatf("dequeue of queue %0d on lane %0d accepted at cycle %0d, %0d cycles after its previous answer, answered RETRY",
                       expected.qid, lane, expected.accepted, expected.accepted - expected.previous_answer));
      if (pointer != 0 || negative)
        fail($sformatf("RETRY of queue %0d with cell %0d and credit sign %0d", expected.qid, pointer, negative));
      if (lrd_req_valid[lane])
        fail($sformatf("link read on lane %0d beside a RETRY", lane));
      take_back(expected);
      return;
    end

    // RETRY behind a dequeue one or two bank slots ahead, from the slots the answers show
    near = slot - answered_slot[expected.qid] <= 2;
    if (expected.idle_status >= 0) begin
      expected.status = near ? RETRY : expected.idle_status;
    end else if (expected.cell_unless_near && near != expected.near) begin
      fail($sformatf("dequeue of queue %0d on lane %0d took bank slot %0d, %0d after the last dequeue answered without RETRY, which the bench placed %0s",
                     expected.qid, lane, slot, slot - answered_slot[expected.qid],
                     expected.near ? "one or two slots after it" : "further away"));
    end
    if (expected.status != RETRY)
      answered_slot[expected.qid] = slot;
    else if (near)
      near_retries++;
    if (window_start >= 0 && expected.accepted >= window_start &&
        (window_end < 0 || expected.accepted < window_end)) begin
      if (latency_seen > latency_max)
        latency_max = latency_seen;
      if (latency_seen < latency_min)
        latency_min = latency_seen;
      latency_sum += latency_seen;
      latency_count++;
    end
    if (status == RETRY)
      retry_count++;
    status_count[status]++;
    if (status != expected.status)
      fail($sformatf("dequeue of queue %0d on lane %0d: status %0d, expected %0d", expected.qid, lane,
                     status, expected.status));
    if (pointer != expected.pointer)
      fail($sformatf("dequeue of queue %0d on lane %0d: cell %0d, expected %0d", expected.qid, lane, pointer,
                     expected.pointer));
    if (expected.status == OK || expected.status == LAST) begin
      if ((expected.sign == SIGN_SET && !negative) || (expected.sign == SIGN_CLEAR && negative))
        fail($sformatf("dequeue of queue %0d: credit sign %0d, expected %0d", expected.qid, negative,
                       expected.sign));
    end else if (negative) begin
      fail($sformatf("dequeue of queue %0d: credit sign set with status %0d", expected.qid, status));
    end
    if (status == OK || status == LAST) begin
      if (!cell_live[pointer])
        fail($sformatf("dequeue of queue %0d on lane %0d returned cell %0d, which no queue holds", expected.qid,
                       lane, pointer));
      cell_live[pointer] = 0;
    end
    if (expected.link) begin
      if (!lrd_req_valid[lane])
        fail($sformatf("no link read on lane %0d for queue %0d", lane, expected.qid));
      else if (int'(lrd_req_addr[lane*17 +: 17]) != expected.address)
        fail($sformatf("link read on lane %0d at %0d, expected %0d", lane, lrd_req_addr[lane*17 +: 17],
                       expected.address));
      successor_seen(expected.qid, edge_index + link_latency[lane]);
    end else if (lrd_req_valid[lane]) begin
      fail($sformatf("link read on lane %0d that no dequeue asked for", lane));
    end
  endfunction

  function automatic void check_answer(longint edge_index);
    answer_t expected;
    int status = int'(rsp_status[2:0]);
    longint data = longint'(rsp_cell[16:0]);
    longint latency_seen;
    if (answer_expect.size() == 0) begin
      fail("configuration answer with no beat outstanding");
      return;
    end
    expected = answer_expect.pop_front();
    latency_seen = edge_index - expected.accepted;
    if (latency_seen < 12 || latency_seen > 11 + 40)
      fail($sformatf("configuration beat %0d answered after %0d cycles", expected.beat, latency_seen));
    // without contention the answer takes the first lane-0 cycle from 12 on that no dequeue answer
    // holds and that follows the previous answer, which the hole of its own beat keeps within 13
    if (strict_beats) begin
      longint due = expected.accepted + 12;
      if (due <= last_answer_edge)
        due = last_answer_edge + 1;
      while (lane0_dequeue.exists(due - 11))
        due++;
      if (edge_index != due || latency_seen > 13)
        fail($sformatf("configuration beat %0d answered after %0d cycles, expected %0d", expected.beat,
                       latency_seen, due - expected.accepted));
      else
        answers_at[latency_seen - 12]++;
    end
    last_answer_edge = edge_index;
    if (rsp_status[3])
      fail("configuration answer with status bit 3 set");
    answer_latency[expected.beat] = int'(latency_seen);
    if (expected.exact && latency_seen != inject_slot_offset + 9)
      bench_fault($sformatf("injection answered after %0d cycles, its slot was taken as %0d cycles after acceptance",
                            latency_seen, inject_slot_offset));
    answer_done[expected.beat] = 1;
    answer_status[expected.beat] = status;
    answer_value[expected.beat] = data;
    if (expected.status_either) begin
      if (status != OK && status != ERROR)
        fail($sformatf("configuration opcode %0d: status %0d", expected.opcode, status));
    end else if (status != expected.status) begin
      fail($sformatf("configuration opcode %0d field %0d: status %0d, expected %0d", expected.opcode,
                     expected.field, status, expected.status));
    end
    if (status == ERROR) begin
      if (data != 0)
        fail("configuration error answer with nonzero data");
      return;
    end
    case (expected.check)
      CHECK_EXACT:
        if ((data & expected.mask) != (expected.value & expected.mask))
          fail($sformatf("configuration opcode %0d field %0d: data %0h, expected %0h (mask %0h)",
                         expected.opcode, expected.field, data, expected.value, expected.mask));
      CHECK_RANGE: begin
        longint seen = data;
        if (expected.opcode == 0 && expected.field == 4)
          seen = sign17(data);
        if (seen < expected.low || seen > expected.high)
          fail($sformatf("configuration read field %0d: %0d outside %0d..%0d", expected.field, seen,
                         expected.low, expected.high));
      end
      default: ;
    endcase
  endfunction

  // an optional link write that did not come is passed over once a later one arrives or it is stale
  function automatic bit write_skippable(int lane, longint edge_index, bit arrived);
    write_t front = write_expect[lane][0];
    if (!front.link)
      return arrived ? front.accepted + 11 <= edge_index : front.accepted + 11 + stall_allowance < edge_index;
    if (!front.optional)
      return 0;
    if (arrived)
      return int'(lwr_addr[lane*17 +: 17]) != front.address || int'(lwr_next[lane*17 +: 17]) != front.next;
    return front.accepted + 11 + stall_allowance < edge_index;
  endfunction

  function automatic void check_writes(longint edge_index);
    for (int lane = 0; lane < LANES; lane++) begin
      while (write_expect[lane].size() != 0 && write_skippable(lane, edge_index, 0))
        void'(write_expect[lane].pop_front());
      if (lwr_valid[lane]) begin
        write_t expected;
        while (write_expect[lane].size() != 0 && write_skippable(lane, edge_index, 1))
          void'(write_expect[lane].pop_front());
        if (write_expect[lane].size() == 0 || !write_expect[lane][0].link) begin
          fail($sformatf("link write on lane %0d (%0d -> %0d) that no enqueue asked for", lane,
                         lwr_addr[lane*17 +: 17], lwr_next[lane*17 +: 17]));
        end else begin
          expected = write_expect[lane].pop_front();
          if (expected.optional)
            watched_linked[expected.serial] = 1;
          if (edge_index - expected.accepted < 11 || (strict_latency && edge_index != expected.slot + 9))
            fail($sformatf("link write of queue %0d after %0d cycles", expected.qid,
                           edge_index - expected.accepted));
          if (int'(lwr_addr[lane*17 +: 17]) != expected.address || int'(lwr_next[lane*17 +: 17]) != expected.next)
            fail($sformatf("link write on lane %0d: %0d -> %0d, expected %0d -> %0d (queue %0d)", lane,
                           lwr_addr[lane*17 +: 17], lwr_next[lane*17 +: 17], expected.address, expected.next,
                           expected.qid));
        end
      end
      if (write_expect[lane].size() != 0 && write_expect[lane][0].link && !write_expect[lane][0].optional &&
          write_expect[lane][0].accepted + 11 + stall_allowance < edge_index) begin
        fail($sformatf("link write for queue %0d on lane %0d missing", write_expect[lane][0].qid, lane));
        void'(write_expect[lane].pop_front());
      end
    end
  endfunction

  function automatic void check_outputs(longint edge_index);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lrd_req_valid[lane]) begin
        if (edge_index + link_latency[lane] <= lane_arrival[lane])
          bench_fault($sformatf("link-read response on lane %0d due before the previous one", lane));
        lane_arrival[lane] = edge_index + link_latency[lane];
        reads_at[link_latency[lane]]++;
      end
      if (rsp_valid[lane]) begin
        if (lane == 0 && rsp_cfg)
          check_answer(edge_index);
        else
          check_response(lane, edge_index);
      end else if (lrd_req_valid[lane]) begin
        fail($sformatf("link read on lane %0d without a response beside it", lane));
      end
      if (response_expect[lane].size() != 0 &&
          response_expect[lane][0].accepted + 11 + stall_allowance < edge_index) begin
        fail($sformatf("response for queue %0d on lane %0d missing", response_expect[lane][0].qid, lane));
        dequeue_busy[response_expect[lane][0].qid] = 0;
        dequeues_open[response_expect[lane][0].qid]--;
        void'(response_expect[lane].pop_front());
      end
    end
    if (answer_expect.size() != 0 && answer_expect[0].accepted + 11 + 40 < edge_index) begin
      fail($sformatf("answer to configuration beat %0d missing", answer_expect[0].beat));
      answer_done[answer_expect[0].beat] = 1;
      answer_status[answer_expect[0].beat] = -1;
      void'(answer_expect.pop_front());
    end
    check_writes(edge_index);
    if (lrd_req_valid[4]) begin
      int address = int'(lrd_req_addr[68 +: 17]);
      if (!(walk_last_valid && address == link_next[walk_last]) && !walk_start(address))
        fail($sformatf("reconciler link read at %0d is neither a head under reconciliation nor the next cell",
                       address));
      walk_last = address;
      walk_last_valid = 1;
      walk_reads++;
    end
    if (cadj_valid) begin
      int delta = int'({{13{cadj_delta[18]}}, cadj_delta});
      total_adjustments++;
      last_adjustment = edge_index;
      $display("NOTE cycle %0d [%s] credit adjustment queue %0d delta %0d", edge_index, label, cadj_qid, delta);
      adjustment(int'(cadj_qid), delta, edge_index);
    end
  endfunction

  function automatic void check_known();
    if ($isunknown(enq_ready) || $isunknown(deq_ready) || $isunknown(rsp_valid) || $isunknown(lwr_valid) ||
        $isunknown(lrd_req_valid) || $isunknown(cadj_valid) || (rsp_valid[0] && $isunknown(rsp_cfg)))
      fail("unknown value on a control output after reset");
  endfunction

  function automatic void check_quiet_in_reset();
    if (enq_ready != 0 || deq_ready != 0)
      fail($sformatf("a west port is ready while the core is in reset (enq_ready %b, deq_ready %b)", enq_ready,
                     deq_ready));
    if (rsp_valid != 0 || lwr_valid != 0 || lrd_req_valid != 0 || cadj_valid != 0)
      fail($sformatf("an east output is valid while the core is in reset (rsp %b, lwr %b, lrd %b, cadj %b)",
                     rsp_valid, lwr_valid, lrd_req_valid, cadj_valid));
  endfunction

  // a request also waits behind the earlier request of its own lane
  function automatic longint bank_slot(int bank, longint edge_index, int lane_index);
    longint slot = edge_index + 2;
    if (slot < bank_slot_next[bank])
      slot = bank_slot_next[bank];
    if (slot < lane_slot_next[lane_index])
      slot = lane_slot_next[lane_index];
    bank_slot_next[bank] = slot + 1;
    lane_slot_next[lane_index] = slot + 1;
    return slot;
  endfunction

  // requests of one edge take effect in lane order, enqueue lanes first

  function automatic void accept(longint edge_index);
    longint now_low;
    longint now_high;
    longint slot_low;
    longint slot_high;
    for (int lane = 0; lane < LANES; lane++) begin
      if (enq_present[lane] && enq_ready[lane]) begin
        int qid = enq_present_qid[lane];
        operations_seen[qid]++;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = edge_index;
        if (lane == 0 && cfg_present) begin
          answer_t expected;
          int bank = qid & 7;
          int argument = qid >> 3;
          int opcode = (enq_present_cell[0] >> 13) & 15;
          int data = enq_present_cell[0] & 13'h1FFF;
          now_bounds(edge_index + 6, edge_index + 6 + BEAT_DELAY + stall_allowance, now_low, now_high);
          expected.accepted = edge_index;
          expected.beat = cfg_present_beat;
          expected.opcode = opcode;
          expected.field = data & 7;
          slot_low = bank_slot(bank, edge_index, 0);
          slot_high = edge_index + 2 + BEAT_DELAY + stall_allowance;
          if (slot_high < slot_low)
            slot_high = slot_low;
          if (opcode == 3 && inject_slot_offset >= 0) begin
            slot_low = edge_index + inject_slot_offset;
            slot_high = slot_low;
          end
          expected.exact = opcode == 3 && inject_slot_offset >= 0;
          configure(bank, argument, opcode, data, edge_index, slot_low, slot_high, now_low, now_high, expected.status,
                    expected.status_either, expected.check, expected.value, expected.low, expected.high,
                    expected.mask);
          answer_expect.push_back(expected);
          total_beats++;
          beat_accepted_at = edge_index;
          cfg_present = 0;
        end else if (qid == watched) begin
          write_t expected;
          expected.accepted = edge_index;
          expected.slot = bank_slot(qid & 7, edge_index, lane);
          expected.qid = qid;
          expected.link = watched_cells.size() != 0;
          expected.optional = 1;
          expected.address = expected.link ? watched_cells[watched_cells.size() - 1] : 0;
          expected.next = enq_present_cell[lane];
          expected.serial = watched_cells.size();
          touch(qid, expected.slot, expected.slot);
          watched_cells.push_back(enq_present_cell[lane]);
          watched_linked.push_back(0);
          write_expect[lane].push_back(expected);
          total_enqueues++;
        end else begin
          write_t expected;
          now_bounds(edge_index + 6, edge_index + 6 + stall_allowance, now_low, now_high);
          expected.accepted = edge_index;
          expected.slot = bank_slot(qid & 7, edge_index, lane);
          expected.qid = qid;
          expected.optional = 0;
          enqueue(qid, enq_present_cell[lane], expected.slot, now_low, now_high, expected.link, expected.address,
                  expected.next);
          if (qid == traced)
            $display("TRACE cycle %0d queue %0d enqueue lane %0d cell %0d length %0d", edge_index, qid, lane,
                     enq_present_cell[lane], q_length[qid]);
          write_expect[lane].push_back(expected);
          total_enqueues++;
          if (window_start >= 0 && edge_index >= window_start && (window_end < 0 || edge_index < window_end))
            window_enqueues++;
        end
        enq_present[lane] = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (deq_present[lane] && deq_ready[lane]) begin
        response_t expected;
        int qid = deq_present_qid[lane];
        if (first_accept_after_reset < 0)
          first_accept_after_reset = edge_index;
        now_bounds(edge_index + 6, edge_index + 6 + stall_allowance, now_low, now_high);
        expected.accepted = edge_index;
        expected.slot = bank_slot(qid & 7, edge_index, LANES + lane);
        expected.qid = qid;
        expected.after_answer = dequeues_open[qid] == 0;
        expected.previous_answer = queue_answered_at[qid];
        expected.operations = ++operations_seen[qid];
        if (retry_watch)
          expected.prior = save_queue(qid);
        dequeues_open[qid]++;
        dequeue(qid, edge_index, expected.slot, latency, now_low, now_high, expected.status, expected.pointer,
                expected.sign, expected.link, expected.address, expected.sensitive, expected.near,
                expected.idle_status, expected.cell_unless_near);
        response_expect[lane].push_back(expected);
        if (lane == 0)
          lane0_dequeue[edge_index] = 1;
        total_dequeues++;
        if (qid == traced)
          $display("TRACE cycle %0d queue %0d dequeue lane %0d expect status %0d cell %0d length %0d", edge_index,
                   qid, lane, expected.status, expected.pointer, q_length[qid]);
        if (window_start >= 0 && edge_index >= window_start && (window_end < 0 || edge_index < window_end))
          window_dequeues++;
        deq_present[lane] = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle_count++;
    qdm_ref_model::cycle = cycle_count;
    if (cycle_count > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $finish;
    end
    if (!rst_n) begin
      if (checking)
        check_quiet_in_reset();
    end else if (checking && !in_reset) begin
      check_known();
      if (cycle_count == beat_accepted_at + 1)
        hole_seen = !deq_ready[0];
      if (cycle_count == beat_accepted_at + 2 && deq_ready[0] && !hole_seen)
        fail("deq_ready[0] not low in either of the two cycles after a configuration beat");
      if (enq_ready == 0 && deq_ready == 0) begin
        ready_drops++;
        last_drop = cycle_count;
      end
      check_outputs(cycle_count);
      accept(cycle_count);
    end
  end

  // dequeues of empty queues of one bank on lanes 2 and 3, each presented right after the last
  // is accepted, so that two requests for the bank wait in every cycle
  int press_bank = -1;
  int press_first = 440;
  int press_serial[4];

  always @(negedge clk) begin
    if (press_bank >= 0 && checking && !in_reset) begin
      for (int lane = 2; lane < 4; lane++) begin
        if (!deq_present[lane]) begin
          put_dequeue(lane, queue_of(press_bank, (press_first + (lane - 2) * 14 + press_serial[lane] % 14) % 512));
          press_serial[lane]++;
        end
      end
    end
  end

  task automatic press_stop();
    press_bank = -1;
    while (deq_present[2] || deq_present[3])
      go();
  endtask

  // requests placed at one falling edge, all to be accepted at the next rising edge
  task automatic go_accepted(string what);
    go();
    if (!lanes_idle())
      bench_fault({what, " not accepted in the planned cycle"});
  endtask

  // a new link-read latency, once no read is outstanding
  task automatic set_link_latency(int value);
    settle();
    go(16);
    latency = value;
  endtask

  // queues, profiles and expectations are lost at a core reset

  function automatic void forget_everything();
    reset_state();
    for (int lane = 0; lane < LANES; lane++) begin
      response_expect[lane].delete();
      write_expect[lane].delete();
    end
    while (answer_expect.size() != 0) begin
      answer_t lost = answer_expect.pop_front();
      answer_done[lost.beat] = 1;
      answer_status[lost.beat] = -1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      dequeue_busy[q] = 0;
      answered_slot[q] = NEVER;
      dequeues_open[q] = 0;
      queue_answered_at[q] = NEVER;
    end
    for (int c = 0; c < CELLS; c++)
      cell_live[c] = 0;
    for (int b = 0; b < 8; b++)
      bank_slot_next[b] = 0;
    for (int lane = 0; lane < 2 * LANES; lane++)
      lane_slot_next[lane] = 0;
    walk_last_valid = 0;
  endfunction

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(period / 4.0);
    rst_n = 0;
    in_reset = 1;
    forget_everything();
    repeat (cycles) @(negedge clk);
    #(period / 4.0);
    rst_n = 1;
    core_release_time = $realtime;
    in_reset = 0;
    first_accept_after_reset = -1;
  endtask

  task automatic wait_ready(int limit);
    longint start = cycle_count;
    while (!(&enq_ready && &deq_ready) && cycle_count < start + limit)
      @(negedge clk);
    if (!(&enq_ready && &deq_ready))
      fail($sformatf("ports not ready %0d cycles after reset", limit));
    else
      $display("NOTE cycle %0d [%s] ports ready %0d cycles after reset release", cycle_count, label,
               cycle_count - start);
  endtask

  // traffic

  int working[8][$];


  function automatic int queue_of(int bank, int index);
    return index * 8 + bank;
  endfunction

  function automatic void working_set(int per_bank, int lowest_index, int highest_index);
    for (int b = 0; b < 8; b++) begin
      working[b].delete();
      while (working[b].size() < per_bank) begin
        int index = lowest_index + random_below(highest_index - lowest_index + 1);
        int q = queue_of(b, index);
        bit seen = 0;
        foreach (working[b][i])
          if (working[b][i] == q)
            seen = 1;
        if (!seen)
          working[b].push_back(q);
      end
    end
  endfunction

  function automatic bit dequeue_worthwhile(int q);
    return !dequeue_busy[q] && q_nonempty[q] && !q_paused[q] && !q_failed[q] && !q_lost[q] &&
           q_settle_until[q] <= cycle_count && q_fault_word[q] < 0;
  endfunction

  function automatic int pick_dequeue(int bank);
    int size = working[bank].size();
    int start = random_below(size);
    for (int i = 0; i < size; i++) begin
      int q = working[bank][(start + i) % size];
      if (dequeue_worthwhile(q))
        return q;
    end
    for (int i = 0; i < size; i++) begin
      int q = working[bank][(start + i) % size];
      if (!dequeue_busy[q] && q_settle_until[q] <= cycle_count && q_fault_word[q] < 0)
        return q;
    end
    return -1;
  endfunction

  function automatic int pick_bank(ref bit [7:0] used, input int parity);
    int choices[$];
    for (int b = 0; b < 8; b++)
      if (!used[b] && (parity < 0 || (b % 2) == parity))
        choices.push_back(b);
    if (choices.size() == 0 && parity >= 0)
      for (int b = 0; b < 8; b++)
        if (!used[b])
          choices.push_back(b);
    if (choices.size() == 0)
      return -1;
    return choices[random_below(choices.size())];
  endfunction

  // one cycle of rated traffic, each request on its own bank. Dequeues alternate between even and
  // odd banks so that no bank sees a long run of them and fills its pending-head table.
  int beat_pending = 0;
  int beat_bank = 0;
  int beat_argument = 0;
  int beat_opcode = 0;
  int beat_data = 0;
  int beat_serial = 0;
  longint beat_exclude_until = -1;
  int beat_exclude_bank = -1;

  longint beat_put_cycle = -10;

  function automatic void rated_cycle(bit enqueues, bit dequeues, int idle_dequeue_lane = -1);
    bit [7:0] used = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (enq_present[lane])
        used[enq_present_qid[lane] & 7] = 1;
      if (deq_present[lane])
        used[deq_present_qid[lane] & 7] = 1;
    end
    if (beat_exclude_until >= cycle_count)
      used[beat_exclude_bank] = 1;
    if (beat_pending && !enq_present[0] && !used[beat_bank] && beat_exclude_until < cycle_count) begin
      beat_serial = put_beat(beat_bank, beat_argument, beat_opcode, beat_data);
      beat_put_cycle = cycle_count;
      beat_pending = 0;
      used[beat_bank] = 1;
      beat_exclude_bank = beat_bank;
      beat_exclude_until = cycle_count + 3;
    end
    if (dequeues) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!deq_present[lane] && lane != idle_dequeue_lane) begin
          int b = pick_bank(used, int'(cycle_count % 2));
          int q;
          if (b < 0)
            break;
          q = pick_dequeue(b);
          if (q >= 0) begin
            put_dequeue(lane, q);
            used[b] = 1;
          end
        end
      end
    end
    if (enqueues) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!enq_present[lane] && !(lane == 0 && (beat_pending || beat_exclude_until >= cycle_count))) begin
          int b = pick_bank(used, -1);
          if (b < 0)
            break;
          put_enqueue(lane, working[b][random_below(working[b].size())], allocate_cell());
          used[b] = 1;
        end
      end
    end
  endfunction

  task automatic rated_traffic(int cycles, bit enqueues, bit dequeues);
    repeat (cycles) begin
      rated_cycle(enqueues, dequeues);
      go();
    end
  endtask

  // empties the given queues, one dequeue per queue in flight and one per bank per cycle
  task automatic drain(int queues[$]);
    longint limit = cycle_count + 20000;
    bit busy = 1;
    bit strict = strict_latency;
    strict_latency = 0;
    while (busy && cycle_count < limit) begin
      bit [7:0] used = 0;
      int lane = 0;
      busy = 0;
      used = dequeue_banks_blocked();
      for (int i = 0; i < LANES; i++)
        if (deq_present[i])
          used[deq_present_qid[i] & 7] = 1;
      foreach (queues[i]) begin
        int q = queues[i];
        if (dequeue_worthwhile(q) || dequeue_busy[q])
          busy = 1;
        if (dequeue_worthwhile(q) && !used[q & 7]) begin
          while (lane < LANES && deq_present[lane])
            lane++;
          if (lane < LANES) begin
            put_dequeue(lane, q);
            used[q & 7] = 1;
          end
        end
      end
      go();
    end
    if (busy)
      fail("queues did not drain");
    while (!expectations_empty() && cycle_count < limit)
      go();
    strict_latency = strict;
  endtask

  // reads are checked by the scoreboard, so they go out back to back
  task automatic issue_reads(int q, int first_field, int last_field);
    for (int field = first_field; field <= last_field; field++) begin
      while (enq_present[0])
        go();
      void'(put_beat(q & 7, q >> 3, 0, field));
      go();
    end
  endtask

  task automatic wait_answers();
    longint limit = cycle_count + 200;
    while ((enq_present[0] || answer_expect.size() != 0) && cycle_count < limit)
      go();
  endtask

  task automatic read_queue(int q, int first_field, int last_field);
    issue_reads(q, first_field, last_field);
    wait_answers();
  endtask

  task automatic read_queues(int queues[$], int first_field, int last_field);
    foreach (queues[i])
      issue_reads(queues[i], first_field, last_field);
    wait_answers();
  endtask

  // timed plans for directed cases

  typedef struct {
    longint at;
    int kind;
    int lane;
    int qid;
    int data;
  } step_t;

  localparam int STEP_ENQUEUE = 0;
  localparam int STEP_DEQUEUE = 1;
  localparam int STEP_INJECT = 2;

  step_t plan[$];

  function automatic void plan_step(longint at, int kind, int lane, int qid, int data = 0);
    step_t step;
    step.at = at;
    step.kind = kind;
    step.lane = lane;
    step.qid = qid;
    step.data = data;
    plan.push_back(step);
  endfunction

  // a step whose lane is still held waits for it, keeping the order of steps on each lane
  task automatic play();
    longint last = 0;
    step_t waiting[$];
    foreach (plan[i])
      if (plan[i].at > last)
        last = plan[i].at;
    for (longint t = 0; t <= last || waiting.size() != 0; t++) begin
      foreach (plan[i])
        if (plan[i].at == t)
          waiting.push_back(plan[i]);
      for (int i = 0; i < waiting.size(); i++) begin
        bit blocked = 0;
        for (int j = 0; j < i; j++)
          if (waiting[j].kind == waiting[i].kind && waiting[j].lane == waiting[i].lane)
            blocked = 1;
        if (waiting[i].kind == STEP_INJECT && !blocked && !enq_present[0]) begin
          void'(put_beat(waiting[i].qid & 7, waiting[i].qid >> 3, 3, waiting[i].data));
          waiting.delete(i);
          i--;
        end else if (waiting[i].kind == STEP_ENQUEUE && !blocked && !enq_present[waiting[i].lane]) begin
          put_enqueue(waiting[i].lane, waiting[i].qid, allocate_cell());
          waiting.delete(i);
          i--;
        end else if (waiting[i].kind == STEP_DEQUEUE && !blocked && !deq_present[waiting[i].lane]) begin
          put_dequeue(waiting[i].lane, waiting[i].qid);
          waiting.delete(i);
          i--;
        end
      end
      go();
    end
    plan.delete();
  endtask

  // fills queues at full enqueue rate, four banks per cycle
  task automatic fill(int queues[$], int cells);
    int pending[$];
    foreach (queues[i])
      repeat (cells)
        pending.push_back(queues[i]);
    while (pending.size() != 0) begin
      bit [7:0] used = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (enq_present[lane])
          used[enq_present_qid[lane] & 7] = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!enq_present[lane]) begin
          for (int i = 0; i < pending.size(); i++) begin
            if (!used[pending[i] & 7]) begin
              put_enqueue(lane, pending[i], allocate_cell());
              used[pending[i] & 7] = 1;
              pending.delete(i);
              break;
            end
          end
        end
      end
      go();
    end
  endtask

  int fresh_index[8];

  function automatic int fresh_queue(int bank);
    int q = queue_of(bank, fresh_index[bank]);
    fresh_index[bank]++;
    return q;
  endfunction

  // profile count, found from READ_PROFILE answers
  task automatic discover_profiles();
    int status;
    longint value;
    int limit = -1;
    label = "profile table size";
    for (int p = 0; p < 64; p++) begin
      beat_wait(p % 8, p, 4, 0, status, value);
      if (status == ERROR && limit < 0)
        limit = p;
      if (status == OK && limit >= 0)
        fail($sformatf("profile %0d answers although profile %0d was refused", p, limit));
    end
    if (limit < 16 || limit > 48)
      fail($sformatf("profile table holds %0d entries, outside 16 to 48", limit));
    else
      $display("CHECK [profile table size] %0d profiles per bank", limit);
    profile_limit = limit < 0 ? 64 : limit;
    profile_limit_known = 1;
  endtask

  // workload at rated traffic, with every queue of a bank in macros 0 and 4
  task automatic run_workload();
    int all[$];
    real start_ns;
    longint cycles;
    longint retries;
    label = "R5/R11 workload";
    strict_latency = 1;
    stall_allowance = 2;
    watchdog_cycles = 20000;
    working_set(16, 0, 127);
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    fill(all, 24);
    retries = retry_count;
    window_start = cycle_count + 200;
    start_ns = $realtime;
    rated_traffic(4200, 1, 1);
    window_end = cycle_count + 1;
    cycles = window_end - window_start;
    retries = retry_count - retries;
    if (retries != 0)
      fail($sformatf("%0d RETRY answers at rated traffic on queues of macros 0 and 4", retries));
    if (window_enqueues != 4 * cycles || window_dequeues != 4 * cycles)
      fail($sformatf("%0d enqueues and %0d dequeues accepted in %0d cycles of rated traffic", window_enqueues,
                     window_dequeues, cycles));
    else if (retries == 0)
      $display("CHECK [R5] %0d enqueues and %0d dequeues in %0d cycles on queues of macros 0 and 4, no RETRY",
               window_enqueues, window_dequeues, cycles);
    $display("FIGURE enq_per_cycle %0.3f", real'(window_enqueues) / real'(cycles));
    $display("FIGURE deq_per_cycle %0.3f", real'(window_dequeues) / real'(cycles));
    $display("FIGURE deq_latency_cycles %0d", latency_max);
    $display("NOTE [%s] window of %0d cycles, dequeue latency %0d to %0d, mean %0.2f", label, cycles,
             latency_min, latency_max, real'(latency_sum) / real'(latency_count));
    $display("FIGURE workload_start_ns %0.1f", start_ns + 200.0 * period);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain(all);
    settle();
    $display("FIGURE cycles %0d", cycle_count);
  endtask

  // Dequeue lane k takes bank (k + t) mod 8 in cycle t, so that each bank gets dequeues in four
  // slots in a row and has the next four idle. The 64 queues of a bank lie in macros 0 and 4 and
  // are taken in turn, each again only after its answer.
  task automatic burst_dequeues(int cells, int cycles);
    int queues[$];
    int turn[8];
    longint retries;
    longint dequeues;
    longint drops;
    label = "dequeue bursts";
    for (int b = 0; b < 8; b++) begin
      turn[b] = 0;
      for (int index = 0; index < 64; index++)
        queues.push_back(queue_of(b, index));
    end
    fill(queues, cells);
    settle();
    retries = retry_count;
    dequeues = total_dequeues;
    drops = ready_drops;
    for (int t = 0; t < cycles; t++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int b = (lane + t) % 8;
        int q = queue_of(b, turn[b]);
        if (!deq_present[lane] && !dequeue_busy[q]) begin
          put_dequeue(lane, q);
          turn[b] = (turn[b] + 1) % 64;
        end
      end
      go();
    end
    settle();
    retries = retry_count - retries;
    dequeues = total_dequeues - dequeues;
    drops = ready_drops - drops;
    $display("NOTE [%s] %0d dequeues, %0d RETRY, %0d ready drops, link-read latency %0d", label, dequeues, retries,
             drops, latency);
    if (retries != 0 && latency <= 4)
      fail($sformatf("%0d RETRY among dequeues in bursts of four per bank on queues of macros 0 and 4", retries));
    else if (retries != 0)
      $display("NOTE [dequeue bursts] RETRY allowed at link-read latency %0d", latency);
    else
      $display("CHECK [dequeue bursts] %0d dequeues in bursts of four per bank on queues of macros 0 and 4, no RETRY",
               dequeues);
    drain(queues);
    settle();
  endtask

  // random banks on every lane
  task automatic run_random();
    int all[$];
    longint cycles;
    label = "R5 random spread";
    strict_latency = 0;
    stall_allowance = 40;
    watchdog_cycles = 20000;
    working_set(64, 0, 511);
    rated_traffic(100, 1, 0);
    window_start = cycle_count + 1;
    repeat (3000) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int b = random_below(8);
        if (!enq_present[lane])
          put_enqueue(lane, working[b][random_below(working[b].size())], allocate_cell());
        b = random_below(8);
        if (!deq_present[lane]) begin
          int q = pick_dequeue(b);
          if (q >= 0)
            put_dequeue(lane, q);
        end
      end
      go();
    end
    window_end = cycle_count + 1;
    cycles = window_end - window_start;
    $display("FIGURE random_requests_per_cycle %0.3f", real'(window_enqueues + window_dequeues) / real'(cycles));
    $display("NOTE [%s] %0d enqueues and %0d dequeues accepted in %0d cycles, dequeue latency %0d to %0d",
             label, window_enqueues, window_dequeues, cycles, latency_min, latency_max);
    window_start = -1;
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    drain(all);
    settle();
  endtask

  // same-queue hazards
  task automatic run_hazards();
    int queues[$];
    int scenario_queue[$];
    int scenario_count;
    int filler[8];
    longint t;
    strict_latency = 1;
    stall_allowance = 2;
    watchdog_cycles = 30000;
    for (int b = 0; b < 8; b++)
      filler[b] = queue_of(b, 511);

    // R1 two operations on one queue 1 to 7 slots apart, the bank idle or busy between
    label = "R1 distance sweep";
    for (int cells = 1; cells <= 3; cells += 2) begin
      int batch[$];
      for (int s = 0; s < 56; s++) begin
        int q = fresh_queue(s % 8);
        batch.push_back(q);
        queues.push_back(q);
      end
      fill(batch, cells);
      go(20);
      scenario_count = 0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int busy = 0; busy < 2; busy++) begin
          for (int d = 1; d <= 7; d++) begin
            int q = batch[scenario_count];
            int b = q & 7;
            plan_step(0, kind < 2 ? STEP_ENQUEUE : STEP_DEQUEUE, 1, q);
            if (busy)
              for (int k = 1; k < d; k++)
                plan_step(k, STEP_ENQUEUE, 2, filler[b]);
            plan_step(d, (kind % 2) == 0 ? STEP_ENQUEUE : STEP_DEQUEUE, 3, q);
            play();
            go(1);
            scenario_count++;
          end
        end
      end
      go(30);
      $display("CHECK [R1] 56 operation pairs on queues of %0d cells, 1 to 7 slots apart, bank idle and busy", cells);
    end

    // R2 and review case 1, enqueues around a pending head
    label = "R2/review case 1 pending head";
    scenario_queue.delete();
    for (int s = 0; s < 90; s++) begin
      int q = fresh_queue(s % 8);
      scenario_queue.push_back(q);
      queues.push_back(q);
    end
    for (int s = 0; s < 90; s++) begin
      int one[$];
      one.push_back(scenario_queue[s]);
      fill(one, s < 30 ? 3 : (s < 60 ? 5 : 4));
    end
    go(40);
    for (int s = 0; s < 90; s++) begin
      int q = scenario_queue[s];
      int lane = s % 4;
      int delta = (s % 30) + 1;
      t = longint'(s) * 10;
      plan_step(t, STEP_DEQUEUE, lane, q);
      if (s < 60) begin
        plan_step(t + delta, STEP_ENQUEUE, lane, q);
        plan_step(t + delta + 7, STEP_ENQUEUE, lane, q);
      end else begin
        plan_step(t + delta, STEP_DEQUEUE, lane, q);
      end
    end
    play();
    go(40);
    $display("CHECK [R2] 60 enqueue pairs 1 to 37 cycles after a dequeue of a queue of 3 or 5 cells");
    $display("CHECK [review case 1] enqueues 7 cycles apart across the pending head's arrival and row write");
    $display("CHECK [R2] 30 dequeue pairs 1 to 30 cycles apart on a queue of 4 cells");

    // a second dequeue after the first entry has drained, an enqueue one slot behind it
    label = "M2 enqueue behind a dequeue after a drained entry";
    scenario_queue.delete();
    for (int s = 0; s < 16; s++) begin
      int q = fresh_queue(s % 8);
      scenario_queue.push_back(q);
      queues.push_back(q);
    end
    fill(scenario_queue, 5);
    go(40);
    for (int s = 0; s < 16; s++) begin
      int q = scenario_queue[s];
      int lane = s % 4;
      int delta = 14 + s;
      t = longint'(s) * 12;
      plan_step(t, STEP_DEQUEUE, lane, q);
      plan_step(t + delta, STEP_DEQUEUE, lane, q);
      plan_step(t + delta + 1, STEP_ENQUEUE, lane, q);
    end
    play();
    go(40);
    $display("CHECK [M2] 16 dequeues 14 to 29 cycles after a first one, each with an enqueue one slot behind");

    // a dequeue one slot behind a RETRY, three behind the dequeue that caused it, is answered
    label = "M4 dequeue behind a RETRY";
    scenario_queue.delete();
    for (int s = 0; s < 8; s++) begin
      int q = fresh_queue(s);
      scenario_queue.push_back(q);
      queues.push_back(q);
    end
    fill(scenario_queue, 2);
    go(40);
    foreach (scenario_queue[s]) begin
      t = longint'(s) * 6;
      plan_step(t, STEP_DEQUEUE, 0, scenario_queue[s]);
      plan_step(t + 2, STEP_DEQUEUE, 1, scenario_queue[s]);
      plan_step(t + 3, STEP_DEQUEUE, 2, scenario_queue[s]);
    end
    play();
    go(40);
    $display("CHECK [M4] 8 dequeues one slot behind a RETRY and three behind the first dequeue");

    // R4 one queue on several lanes
    label = "R4 lanes in one cycle";
    strict_latency = 0;
    stall_allowance = 24;
    scenario_queue.delete();
    for (int s = 0; s < 16; s++) begin
      int q = fresh_queue(s % 8);
      scenario_queue.push_back(q);
      queues.push_back(q);
    end
    fill(scenario_queue, 2);
    go(30);
    for (int s = 0; s < 16; s++) begin
      int q = scenario_queue[s];
      int other = fresh_queue(q & 7);
      queues.push_back(other);
      case (s % 4)
        0: begin
          plan_step(0, STEP_ENQUEUE, 0, q);
          plan_step(0, STEP_ENQUEUE, 2, q);
        end
        1: begin
          plan_step(0, STEP_ENQUEUE, 3, q);
          plan_step(0, STEP_ENQUEUE, 1, q);
          plan_step(0, STEP_DEQUEUE, 2, q);
        end
        2: begin
          for (int lane = 0; lane < 4; lane++)
            plan_step(0, STEP_ENQUEUE, lane, q);
          plan_step(0, STEP_DEQUEUE, 0, q);
        end
        default: begin
          plan_step(0, STEP_ENQUEUE, 1, other);
          plan_step(0, STEP_ENQUEUE, 2, q);
          plan_step(0, STEP_DEQUEUE, 3, other);
        end
      endcase
      for (int lane = 0; lane < 4; lane++)
        plan_step(1, STEP_ENQUEUE, lane, lane % 2 == 0 ? q : other);
      plan_step(2, STEP_ENQUEUE, 3, q);
      play();
      while (!lanes_idle())
        go();
      go(30);
    end
    $display("CHECK [R4] 16 cases of one queue on several lanes in one cycle and across stalled cycles");

    label = "R1/R2/R4 contents";
    for (int b = 0; b < 8; b++)
      queues.push_back(filler[b]);
    settle();
    read_queues(queues, 1, 3);
    label = "R1/R2/R4 dequeue order";
    drain(queues);
    settle();
    read_queues(queues, 2, 3);
  endtask

  // the scheduler asks again in the cycle its answer is on the pins
  task automatic run_scheduler();
    int queues[$];
    longint retries;
    label = "R3 scheduler loop";
    strict_latency = 1;
    stall_allowance = 2;
    watchdog_cycles = 12000;
    for (int b = 0; b < 8; b++)
      queues.push_back(fresh_queue(b));
    fill(queues, 24);
    go(30);
    retries = retry_count;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 20; k++)
        plan_step(longint'(b / 4) * 5 + longint'(k) * 11, STEP_DEQUEUE, b % 4, queues[b]);
    play();
    settle();
    retries = retry_count - retries;
    if (latency <= 4) begin
      if (retries != 0)
        fail($sformatf("%0d RETRY answers in the loop at link-read latency %0d", retries, latency));
      else
        $display("CHECK [R3] 160 looped dequeues at link-read latency %0d, no RETRY", latency);
    end else begin
      if (retries == 0)
        fail($sformatf("no RETRY in the loop at link-read latency %0d", latency));
      else
        $display("CHECK [R3] 160 looped dequeues at link-read latency %0d, %0d RETRY, each without a change",
                 latency, retries);
    end
    label = "R3 contents after the loop";
    read_queues(queues, 0, 3);
    label = "R3 loop one cycle later";
    retries = retry_count;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 6; k++)
        plan_step(longint'(b / 4) * 5 + longint'(k) * 12, STEP_DEQUEUE, b % 4, queues[b]);
    play();
    settle();
    drain(queues);
    settle();
    read_queues(queues, 2, 3);
    run_deep_reads();
  endtask

  // a link read in every cycle on one lane at latency 8, then on all four at latency 9
  task automatic run_deep_reads();
    int queues[$];
    int errors_before = errors;
    strict_latency = 1;
    stall_allowance = 2;

    label = "R3 link reads at latency 8";
    set_link_latency(8);
    for (int k = 0; k < 24; k++)
      queues.push_back(queue_of(k % 8, 20 + k * 20));
    fill(queues, 5);
    go(30);
    foreach (queues[k])
      plan_step(k, STEP_DEQUEUE, 0, queues[k]);
    play();
    settle();
    foreach (queues[k])
      plan_step(23 - k, STEP_DEQUEUE, 0, queues[k]);
    play();
    settle();
    drain(queues);
    settle();
    read_queues(queues, 2, 3);
    if (errors == errors_before)
      $display("CHECK [R3] 24 dequeues on lane 0 in consecutive cycles at link-read latency 8, each queue again in reverse order");

    // dequeues on four banks of one parity, enqueues on the other four
    label = "R3 link reads at latency 9 on four lanes";
    set_link_latency(9);
    errors_before = errors;
    queues.delete();
    for (int k = 0; k < 24; k++)
      for (int lane = 0; lane < 4; lane++)
        queues.push_back(queue_of(2 * lane + k % 2, 16 + 40 * (k / 2)));
    fill(queues, 5);
    go(30);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 24; k++) begin
        int t = pass == 0 ? k : 23 - k;
        for (int lane = 0; lane < 4; lane++) begin
          plan_step(t, STEP_DEQUEUE, lane, queues[k * 4 + lane]);
          plan_step(t, STEP_ENQUEUE, lane, queues[((k + 1) % 24) * 4 + (lane + 1) % 4]);
        end
      end
      play();
      settle();
    end
    drain(queues);
    settle();
    read_queues(queues, 2, 3);
    if (errors == errors_before)
      $display("CHECK [R3] 96 dequeues on four lanes in 24 consecutive cycles at link-read latency 9, with enqueues, each queue again in reverse order");
  endtask

  // configuration beats among full traffic
  task automatic run_config();
    int all[$];
    int status;
    longint value;
    longint cycles;
    strict_latency = 1;
    stall_allowance = 2;
    watchdog_cycles = 20000;
    discover_profiles();

    label = "configuration opcodes";
    for (int b = 0; b < 8; b++) begin
      int p = 1 + b;
      beat(b, p, 5, ((b + 1) << 8) | (17 * b + 3));
      beat(b, p, 6, 100 * b + 7);
      beat(b, p, 4, 0);
      beat(b, p, 4, 1);
      beat(b, profile_limit - 1, 5, 12'hABC);
      beat(b, profile_limit - 1, 4, 0);
      beat(b, profile_limit, 4, 1);
    end
    for (int opcode = 7; opcode < 16; opcode++)
      beat(opcode % 8, 3, opcode, 0);
    beat(2, 5, 1, profile_limit);
    beat(2, 5, 1, 63);
    beat(2, 5, 0, 3);

    label = "R7 configuration among dequeues";
    working_set(32, 0, 511);
    rated_traffic(200, 1, 0);
    strict_beats = 1;
    answers_at = '{0, 0};
    window_start = cycle_count + 1;
    latency_max = 0;
    latency_min = 1000;
    repeat (3000) begin
      if (!beat_pending && random_below(4) == 0) begin
        int choice = random_below(10);
        int b = random_below(8);
        int q = working[b][random_below(working[b].size())];
        beat_pending = 1;
        beat_bank = b;
        beat_argument = q >> 3;
        beat_opcode = 0;
        beat_data = random_below(8);
        if (choice == 6) begin
          beat_argument = random_below(profile_limit);
          beat_opcode = 4;
          beat_data = random_below(2);
        end else if (choice == 7) begin
          beat_argument = 1 + random_below(profile_limit - 1);
          beat_opcode = 5 + random_below(2);
          beat_data = random_below(2048);
        end else if (choice == 8) begin
          beat_opcode = 1;
          beat_data = 0;
        end else if (choice == 9) begin
          beat_opcode = 7 + random_below(9);
        end
      end
      // now and then lane 0 leaves the cycle after a beat free, so that its answer can leave at 12
      if (beat_put_cycle == cycle_count - 1 && random_below(3) == 0)
        rated_cycle(1, 1, 0);
      else
        rated_cycle(1, 1);
      go();
    end
    window_end = cycle_count + 1;
    cycles = window_end - window_start;
    settle();
    strict_beats = 0;
    $display("CHECK [R7] %0d dequeues and %0d configuration beats in %0d cycles, dequeue latency %0d to %0d",
             window_dequeues, total_beats, cycles, latency_min, latency_max);
    $display("CHECK [R7] configuration answers 12 cycles after acceptance: %0d, 13 cycles: %0d", answers_at[0],
             answers_at[1]);
    window_start = -1;
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    drain(all);
    settle();

    // every bit of every rate and burst entry, written back to back and read more than four slots later
    label = "profile table bits";
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int p = 0; p < profile_limit; p++)
        for (int b = 0; b < 8; b++) begin
          while (enq_present[0])
            go();
          void'(put_beat(b, p, 5 + pattern, pattern == 0 ? 12'hFFF ^ (p << 4) : 11'h7FF ^ p));
          go();
        end
      for (int p = 0; p < profile_limit; p++)
        for (int b = 0; b < 8; b++) begin
          while (enq_present[0])
            go();
          void'(put_beat(b, p, 4, pattern));
          go();
        end
      wait_answers();
    end
    $display("CHECK [profile table bits] rate and burst of %0d profiles in 8 banks written and read back",
             profile_limit);
  endtask

  // injections keep the bank busy for some cycles, so that no idle-slot scrub rewrites the row
  // within six slots of the injection
  task automatic inject(int q, int word, int first, int second);
    int b = q & 7;
    int beat_id;
    while (enq_present[0] || deq_present[1])
      go();
    beat_id = put_beat(b, q >> 3, 3, (word << 12) | (first << 6) | second);
    for (int i = 0; i < 14; i++) begin
      if (!deq_present[1])
        put_dequeue(1, queue_of(b, 496 + i));
      go();
    end
    while (!answer_done[beat_id] && cycle_count < watchdog_cycles)
      go();
    go(24);
  endtask

  // storage upsets in the macros themselves, which land with the row write of the pending-head
  // entry that a dequeue of the queue parks; dequeues of empty queues on lane 1 take every slot
  // of the bank meanwhile, so that no scrub of the queue writes its row around the upset
  int busy_serial = 0;

  task automatic busy_cycle(int bank);
    if (!deq_present[1]) begin
      put_dequeue(1, queue_of(bank, 496 + busy_serial % 14));
      busy_serial++;
    end
    go();
  endtask

  // the pattern starts the bank's name with * and not with a dot, because the netlist
  // simulation renames every instance of a flattened netlist with a u_ prefix (u_u_bank0)
  function automatic string macro_scope(int q, int word);
    return $sformatf("*u_bank%0d.*g_macro[%0d]*", q & 7, word * 4 + (q >> 3) / 128);
  endfunction

  task automatic upset_after_row_write(int q, int lane, logic [63:0] flips0, logic [63:0] flips1);
    int b = q & 7;
    int unsigned first = fakeregfile_128x64_upset::applied;
    int unsigned wanted = 0;
    longint limit;
    repeat (10)
      busy_cycle(b);
    while (deq_present[lane])
      busy_cycle(b);
    put_dequeue(lane, q);
    if (flips0 != 0) begin
      fakeregfile_128x64_upset::request(macro_scope(q, 0), 7'((q >> 3) % 128), flips0, 1);
      wanted++;
      busy_cycle(b);
    end
    if (flips1 != 0) begin
      fakeregfile_128x64_upset::request(macro_scope(q, 1), 7'((q >> 3) % 128), flips1, 1);
      wanted++;
      busy_cycle(b);
    end
    limit = cycle_count + 80;
    while (fakeregfile_128x64_upset::applied - first < wanted && cycle_count < limit)
      busy_cycle(b);
    repeat (8)
      busy_cycle(b);
    if (fakeregfile_128x64_upset::applied - first != wanted) begin
      fail($sformatf("%0d of %0d upsets of queue %0d landed with its row write",
                     fakeregfile_128x64_upset::applied - first, wanted, q));
      return;
    end
    if (flips0 != 0)
      upset(q, 0, flips0);
    if (flips1 != 0)
      upset(q, 1, flips1);
  endtask

  task automatic run_ecc();
    int queues[$];
    int singles[$];
    int doubles[$];
    int failed[$];
    int long_queue;
    int others[$];
    int first_bits[] = '{3, 20, 5, 2, 18, 35, 36, 58, 63, 55, 52};
    int second_bits[] = '{9, 30, 25, 40, 45, 44, 60, 62, 7, 40, 41};
    int single_words[] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    int single_bits[] = '{0, 20, 40, 52, 53, 54, 56, 57, 63, 5, 30, 50, 55, 60, 63};
    int q;
    strict_latency = 0;
    stall_allowance = 24;
    watchdog_cycles = 60000;
    label = "ECC setup";
    for (int b = 0; b < 8; b++) begin
      beat(b, 3, 5, 5);
      beat(b, 3, 6, 2047);
    end

    // single errors change nothing that can be seen
    label = "R8/R9 single errors";
    for (int i = 0; i < single_bits.size(); i++) begin
      q = fresh_queue(i % 8);
      singles.push_back(q);
    end
    fill(singles, 4);
    go(30);
    for (int i = 0; i < single_bits.size(); i++)
      inject(singles[i], single_words[i], single_bits[i], single_bits[i]);
    for (int i = 0; i < single_bits.size(); i++)
      enqueue_now(i % 4, singles[i]);
    go(20);
    $display("CHECK [R8/R9] %0d single errors in both codewords corrected without a trace", singles.size());
    queues = singles;

    // double errors in codeword 0, one queue each
    label = "R9 double errors in codeword 0";
    for (int i = 0; i < first_bits.size(); i++) begin
      q = fresh_queue((i + 3) % 8);
      doubles.push_back(q);
    end
    fill(doubles, 4);
    go(30);
    for (int i = 0; i < first_bits.size(); i++) begin
      inject(doubles[i], 0, first_bits[i], second_bits[i]);
      dequeue_now(2, doubles[i]);
      go(2);
    end
    wait_reconciles(20000);
    foreach (doubles[i]) begin
      if (q_failed[doubles[i]])
        failed.push_back(doubles[i]);
      else
        queues.push_back(doubles[i]);
    end
    $display("CHECK [R9] %0d double errors in codeword 0 reconciled, %0d of them marked failed",
             doubles.size(), failed.size());
    // The enqueue beside the first dequeue takes the bank slot before it, so the second dequeue is
    // two slots behind the first and RETRY. The third is FAILED with the new cell held.
    label = "R9 failed queues";
    foreach (failed[i]) begin
      dequeue_now(0, failed[i]);
      enqueue_now(0, failed[i]);
      go(3);
      dequeue_now(0, failed[i]);
      go(12);
      dequeue_now(0, failed[i]);
      go(12);
      beat(failed[i] & 7, failed[i] >> 3, 2, 0);
      enqueue_now(1, failed[i]);
      go(3);
      dequeue_now(1, failed[i]);
      go(12);
    end

    // R8 back-to-back operations after a double error
    label = "R8 back-to-back after a double error";
    others.delete();
    for (int i = 0; i < 5; i++) begin
      q = fresh_queue((i * 3) % 8);
      others.push_back(q);
    end
    fill(others[0:2], 5);
    go(30);
    inject(others[0], 0, 35, 44);
    enqueue_now(0, others[0]);
    go();
    dequeue_now(2, others[0]);
    go(2);
    inject(others[1], 0, 36, 47);
    enqueue_now(0, others[1]);
    dequeue_now(2, others[1]);
    go(2);
    inject(others[2], 0, 38, 42);
    dequeue_now(2, others[2]);
    go();
    enqueue_now(0, others[2]);
    go(2);
    inject(others[3], 0, 34, 50);
    dequeue_now(2, others[3]);
    go(2);
    wait_reconciles(8000);
    $display("CHECK [R8] double errors met by back-to-back operations, one adjustment each");
    label = "R8 double error found by the scrubber";
    fill(others[4:4], 3);
    go(30);
    inject(others[4], 0, 37, 49);
    // nothing else touches the queue, so the scrubber is the one to find the error
    meet_fault(others[4]);
    wait_reconciles(6000);
    $display("CHECK [R8] double error found by the scrubber alone");
    foreach (others[i])
      queues.push_back(others[i]);

    // review case 3, pointer check after a waiting dequeue
    label = "review case 3";
    others.delete();
    for (int i = 0; i < 2; i++)
      others.push_back(fresh_queue(5 + i));
    fill(others, 4);
    go(30);
    foreach (others[i])
      dequeue_now(i, others[i]);
    go(80);
    inject(others[0], 0, 34, 40);
    inject(others[1], 0, 2, 40);
    dequeue_now(0, others[0]);
    dequeue_now(1, others[1]);
    go(2);
    wait_reconciles(8000);
    $display("CHECK [review case 3] double errors after a dequeue that waited for its successor");
    foreach (others[i])
      queues.push_back(others[i]);

    // review case 4, errors during a long walk
    label = "review case 4";
    long_queue = fresh_queue(0);
    others.delete();
    for (int i = 0; i < 6; i++)
      others.push_back(fresh_queue(i < 2 ? 1 : i));
    fill(others, 4);
    begin
      int one[$];
      one.push_back(long_queue);
      fill(one, 200);
    end
    go(30);
    inject(long_queue, 0, 35, 44);
    dequeue_now(0, long_queue);
    go(60);
    beat(long_queue & 7, long_queue >> 3, 2, 0);
    foreach (others[i])
      inject(others[i], 0, 36 + i, 48);
    if (walk_reads < 10)
      fail("the long walk was not running while the other errors were injected");
    dequeue_now(0, others[0]);
    dequeue_now(1, others[2]);
    dequeue_now(2, others[3]);
    dequeue_now(3, others[4]);
    go();
    dequeue_now(0, others[1]);
    dequeue_now(1, others[5]);
    go(2);
    wait_reconciles(30000);
    $display("CHECK [review case 4] long walk and six more double errors all reconciled");
    queues.push_back(long_queue);
    foreach (others[i])
      queues.push_back(others[i]);

    // review case 5, double errors in codeword 1
    label = "review case 5";
    others.delete();
    for (int i = 0; i < 4; i++)
      others.push_back(fresh_queue(2 + i));
    foreach (others[i])
      beat(others[i] & 7, others[i] >> 3, 1, 3);
    fill(others, 3);
    go(30);
    inject(others[0], 1, 46, 47);
    inject(others[1], 1, 0, 10);
    inject(others[2], 1, 22, 30);
    inject(others[3], 1, 52, 53);
    foreach (others[i]) begin
      if (i == 3)
        enqueue_now(0, others[i]);
      else
        dequeue_now(0, others[i]);
      go(14);
    end
    read_queues(others, 2, 3);
    foreach (others[i]) begin
      enqueue_now(0, others[i]);
      go(2);
      dequeue_now(0, others[i]);
      go(14);
    end
    foreach (others[i])
      beat(others[i] & 7, others[i] >> 3, 1, 3);
    inject(others[3], 0, 2, 40);
    dequeue_now(0, others[3]);
    go(2);
    wait_reconciles(8000);
    $display("CHECK [review case 5] double errors in profile, credit, timestamp and pointer check bits of codeword 1");
    foreach (others[i])
      queues.push_back(others[i]);

    // a double error in codeword 0 after a row write is resolved by the pointer check that the
    // row write stored, one pointer bit corrected or two found
    label = "R9 double errors after a row write";
    others.delete();
    others.push_back(fresh_queue(0));
    others.push_back(fresh_queue(0));
    others.push_back(fresh_queue(3));
    fill(others, 6);
    go(30);
    upset_after_row_write(others[0], 2, (64'd1 << 3) | (64'd1 << 40), 0);
    upset_after_row_write(others[1], 2, (64'd1 << 25) | (64'd1 << 47), 0);
    upset_after_row_write(others[2], 0, (64'd1 << 2) | (64'd1 << 20), 0);
    foreach (others[i]) begin
      dequeue_now(2, others[i]);
      go(2);
    end
    wait_reconciles(8000);
    $display("CHECK [R9] double errors in codeword 0 after a row write, pointers restored from its check");
    foreach (others[i])
      queues.push_back(others[i]);

    // single errors in both codewords of a row write, on stored check bits
    label = "R8/R9 single errors after a row write";
    others.delete();
    others.push_back(queue_of(0, 160));
    fill(others, 5);
    go(30);
    upset_after_row_write(others[0], 2, 64'd1 << 61, 64'd1 << 60);
    settle();
    read_queue(others[0], 0, 7);
    dequeue_now(2, others[0]);
    go(14);
    read_queue(others[0], 2, 3);
    $display("CHECK [R8/R9] single errors in both codewords of a row write corrected without a trace");
    queues.push_back(others[0]);

    // dequeues one or two bank slots behind a dequeue that was not RETRY
    label = "near dequeues";
    begin
      int profiled = fresh_queue(4);
      int empty = fresh_queue(5);
      int lost = fresh_queue(6);
      int idle = fresh_queue(7);
      int paused = fresh_queue(1);
      longint near_before = near_retries;
      int errors_before = errors;
      int cases[$];
      cases.push_back(profiled);
      cases.push_back(lost);
      cases.push_back(paused);
      fill(cases, 5);
      go(30);

      // NOPROFILE, then SET_QUEUE_PROFILE and dequeues on lanes 1 and 2 in slots s, s+1 and s+2
      inject(profiled, 1, 51, 22);
      dequeue_now(0, profiled);
      go(14);
      void'(put_beat(profiled & 7, profiled >> 3, 1, 3));
      put_dequeue(1, profiled);
      put_dequeue(2, profiled);
      go_accepted("SET_QUEUE_PROFILE and two dequeues");
      go(14);

      // EMPTY, then an enqueue and a dequeue two slots behind
      put_dequeue(0, empty);
      go_accepted("dequeue of an empty queue");
      put_enqueue(2, empty, allocate_cell());
      put_dequeue(1, empty);
      go_accepted("enqueue and dequeue");
      go(14);

      // NOPROFILE two slots apart, then with SET_QUEUE_PROFILE between
      inject(lost, 1, 51, 22);
      dequeue_now(0, lost);
      go(14);
      put_dequeue(0, lost);
      go_accepted("dequeue of a NOPROFILE queue");
      go();
      put_dequeue(1, lost);
      go_accepted("dequeue two slots behind");
      go(14);
      put_dequeue(0, lost);
      go_accepted("dequeue of a NOPROFILE queue");
      void'(put_beat(lost & 7, lost >> 3, 1, 3));
      put_dequeue(1, lost);
      go_accepted("SET_QUEUE_PROFILE and dequeue");
      go(14);

      // EMPTY one slot apart
      put_dequeue(0, idle);
      go_accepted("dequeue of an empty queue");
      put_dequeue(1, idle);
      go_accepted("dequeue one slot behind");
      go(14);

      // PAUSED from the dequeue that finds the error
      inject(paused, 0, 35, 44);
      put_dequeue(0, paused);
      go_accepted("dequeue that finds the error");
      put_dequeue(1, paused);
      go_accepted("dequeue one slot behind");
      go(14);
      wait_reconciles(8000);

      if (near_retries - near_before != 6)
        bench_fault($sformatf("%0d dequeues one or two slots behind another, 6 planned", near_retries - near_before));
      else if (errors == errors_before)
        $display("CHECK [near dequeues] RETRY one or two slots behind a dequeue, ahead of NOPROFILE, EMPTY and PAUSED, and after SET_QUEUE_PROFILE or an enqueue between");
      cases.push_back(empty);
      cases.push_back(idle);
      read_queues(cases, 0, 3);
      foreach (cases[i])
        queues.push_back(cases[i]);
    end

    label = "ECC contents";
    settle();
    read_queues(queues, 1, 3);
    drain(queues);
    settle();
    read_queues(queues, 2, 3);
  endtask


  // reconciliation of lists changed while they wait, M8 to M10
  task automatic run_reconcile();
    int long_queue;
    int lost;
    int broken;
    int rewalked;
    int reads_before;
    int total;
    int dropped;
    longint limit;
    strict_latency = 0;
    stall_allowance = 24;
    watchdog_cycles = 40000;

    // errors at notice-flag indices 67, 309, 96, 380 and 32, whose flag decode shares terms with
    // other indices
    label = "notice flags of one bank";
    begin
      int flagged[$];
      flagged.push_back(queue_of(3, 67));
      flagged.push_back(queue_of(3, 309));
      flagged.push_back(queue_of(3, 96));
      flagged.push_back(queue_of(3, 380));
      flagged.push_back(queue_of(3, 32));
      flagged.push_back(queue_of(3, 301));
      fill(flagged[0:4], 3);
      go(30);
      for (int i = 0; i < 5; i++) begin
        inject(flagged[i], 0, 35, 44);
        dequeue_now(0, flagged[i]);
        wait_reconciles(6000);
      end
      read_queues(flagged, 2, 3);
    end
    $display("CHECK [notice flags] errors at indices 67, 309, 96, 380 and 32 of one bank, each reconciled alone");

    // a pointer check with one flip in head or tail, so that the pointers are corrected
    label = "pointer check corrects one pointer bit";
    begin
      int corrected[$];
      int pointer_bits[] = '{29, 30, 2, 10, 20, 33, 25, 16};
      for (int i = 0; i < 8; i++)
        corrected.push_back(fresh_queue(i));
      fill(corrected, 4);
      go(30);
      foreach (corrected[i]) begin
        inject(corrected[i], 0, pointer_bits[i], 40);
        dequeue_now(0, corrected[i]);
        go(2);
      end
      wait_reconciles(20000);
      read_queues(corrected, 0, 3);
    end
    $display("CHECK [pointer check] double errors with one head or tail bit and a length bit in every bank, pointer corrected");

    // dequeues of long queues of one bank in consecutive cycles use as many pending-head entries
    label = "pending-head entries of one bank";
    for (int b = 0; b < 8; b += 5) begin
      int burst[$];
      for (int i = 0; i < BURST; i++)
        burst.push_back(fresh_queue(b));
      fill(burst, 5);
      go(30);
      for (int round = 0; round < 2; round++) begin
        foreach (burst[i])
          plan_step(i, STEP_DEQUEUE, i % 4, burst[i]);
        play();
        go(40);
      end
      drain(burst);
      settle();
      read_queues(burst, 2, 3);
    end
    $display("CHECK [pending-head entries] in banks 0 and 5, 2 bursts of %0d dequeues of 5-cell queues, one per cycle",
             BURST);

    // M9 enqueues between a lost list and its notice, while another walk holds the reconciler
    label = "M9 enqueues before the notice of a lost list";
    long_queue = fresh_queue(0);
    lost = fresh_queue(3);
    begin
      int one[$];
      one.push_back(long_queue);
      fill(one, 200);
      one.delete();
      one.push_back(lost);
      fill(one, 4);
    end
    go(30);
    inject(long_queue, 0, 35, 44);
    dequeue_now(0, long_queue);
    reads_before = walk_reads;
    limit = cycle_count + 200;
    while (walk_reads == reads_before && cycle_count < limit)
      go();
    inject(lost, 0, 3, 9);
    for (int i = 0; i < 5; i++) begin
      enqueue_now(1, lost);
      go(3);
    end
    go(20);
    if (!q_reconcile[long_queue] || !q_failed[lost])
      fail("the walk of the long queue ended before the lost list's enqueues, or no error was found");
    wait_reconciles(20000);
    read_queue(lost, 1, 3);
    $display("CHECK [M9] 5 enqueues on a lost list of 4 cells before its notice, adjustment %0d", last_delta);

    // M8 enqueues in every cycle across the notice and the failing fix of a lost list
    label = "M8 enqueues across a failing fix";
    broken = fresh_queue(5);
    begin
      int one[$];
      one.push_back(broken);
      fill(one, 3);
    end
    go(30);
    inject(broken, 0, 20, 30);
    watched = broken;
    watched_cells.delete();
    watched_linked.delete();
    q_delta_free[broken] = 1;
    q_credit_unknown[broken] = 1;
    limit = cycle_count + 600;
    while ((watched_cells.size() == 0 || q_reconcile[broken]) && cycle_count < limit) begin
      if (!enq_present[1])
        put_enqueue(1, broken, allocate_cell());
      go();
    end
    repeat (20) begin
      if (!enq_present[1])
        put_enqueue(1, broken, allocate_cell());
      go();
    end
    while (enq_present[1])
      go();
    go(30);
    watched = -1;
    total = watched_cells.size();
    dropped = -last_delta - 3;
    if (q_reconcile[broken] || dropped < 1 || dropped >= total) begin
      fail($sformatf("lost list: adjustment %0d does not split %0d enqueues at a notice", last_delta, total));
    end else begin
      for (int i = 0; i < total; i++)
        if (watched_linked[i] != (i != 0 && i != dropped))
          fail($sformatf("lost list: enqueue %0d of %0d %s a link write, the notice came after %0d", i, total,
                         watched_linked[i] ? "made" : "lacks", dropped));
      q_head[broken] = watched_cells[dropped];
      q_tail[broken] = watched_cells[total - 1];
      q_length[broken] = total - dropped;
      q_nonempty[broken] = 1;
      q_failed[broken] = 1;
      q_paused[broken] = 0;
      q_pointers_known[broken] = 1;
      for (int i = dropped; i + 1 < total; i++)
        link_next[watched_cells[i]] = watched_cells[i + 1];
    end
    read_queue(broken, 0, 3);
    dequeue_now(0, broken);
    go(20);
    $display("CHECK [M8] %0d enqueues across a failing fix, %0d reported and %0d kept", total, dropped,
             total - dropped);

    // M10 a second error in the queue under walk, found after enqueues that follow the notice. Its
    // first fix follows the failing fix above and must not take its fail flag.
    label = "M10 second error during a walk";
    rewalked = fresh_queue(7);
    begin
      int one[$];
      one.push_back(rewalked);
      fill(one, 100);
    end
    go(30);
    inject(rewalked, 0, 36, 45);
    dequeue_now(0, rewalked);
    reads_before = walk_reads;
    limit = cycle_count + 200;
    while (walk_reads == reads_before && cycle_count < limit)
      go();
    q_stored_length[rewalked] = 0;
    for (int i = 0; i < 3; i++) begin
      enqueue_now(1, rewalked);
      go(3);
    end
    inject(rewalked, 0, 35, 37);
    enqueue_now(1, rewalked);
    go(20);
    if (!q_rewalk[rewalked] || !q_reconcile[rewalked])
      fail("the second error was not met while the first walk ran");
    // dequeues stay PAUSED from the first fix until the second walk starts
    limit = cycle_count + 3000;
    while (q_rewalk[rewalked] && cycle_count < limit) begin
      dequeue_now(2, rewalked);
      go(4);
    end
    reads_before = walk_reads;
    limit = cycle_count + 200;
    while (walk_reads == reads_before && cycle_count < limit) begin
      dequeue_now(2, rewalked);
      go(4);
    end
    wait_reconciles(20000);
    read_queue(rewalked, 1, 3);
    $display("CHECK [M10] second error during the walk of a queue of 100 cells, walked again");

    // a fix held in a bank that has no free slot, while a failing fix of another bank goes out
    // on the shared fix bus. Dequeues of empty queues and enqueues of one filler queue keep every
    // lane queued for bank 0, so the steer finds no idle cycle in which to give its slot.
    label = "fix held across another bank's fix";
    begin
      int held;
      int other;
      int filler;
      int one[$];
      int serial;
      int stall_saved;
      bit closed;
      held = fresh_queue(0);
      other = fresh_queue(3);
      filler = queue_of(0, 480);
      one.push_back(held);
      fill(one, 12);
      one.delete();
      one.push_back(other);
      fill(one, 3);
      go(30);
      inject(held, 0, 35, 44);
      inject(other, 0, 20, 30);
      stall_saved = stall_allowance;
      stall_allowance = 40;
      dequeue_now(0, held);
      reads_before = walk_reads;
      limit = cycle_count + 200;
      while (walk_reads == reads_before && cycle_count < limit)
        go();
      if (!q_reconcile_walk[held])
        fail("the walk of the queue in bank 0 did not start");
      dequeue_now(1, other);
      serial = 0;
      closed = 0;
      limit = cycle_count + 1500;
      while (!closed && cycle_count < limit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!deq_present[lane]) begin
            put_dequeue(lane, queue_of(0, 496 + serial % 14));
            serial++;
          end
          if (lane != 0 && !enq_present[lane])
            put_enqueue(lane, filler, allocate_cell());
        end
        go();
        closed = !q_reconcile[held] && !q_reconcile[other];
      end
      if (!closed)
        fail("the reconciliations of banks 0 and 3 did not both end while bank 0 was busy");
      while (!lanes_idle())
        go();
      go(60);
      stall_allowance = stall_saved;
      read_queue(held, 1, 3);
      read_queue(other, 1, 3);
      one.delete();
      one.push_back(held);
      one.push_back(other);
      one.push_back(filler);
      drain(one);
      settle();
      read_queues(one, 2, 3);
    end
    $display("CHECK [held fix] fix of a 12-cell queue held in busy bank 0 while bank 3's failing fix went out, applied after");

    // Two requests for bank 6 wait in every cycle while it needs slots for a notice and a fix. The
    // injection goes in first, because a beat that waits for its bank moves the deq_ready[0] hole
    // that the checks expect.
    label = "slots under a backlog";
    begin
      int backlogged = fresh_queue(6);
      int one[$];
      longint drops;
      longint found;
      int errors_before = errors;
      one.push_back(backlogged);
      fill(one, 5);
      go(30);
      inject(backlogged, 0, 36, 45);
      drops = ready_drops;
      press_bank = 6;
      go(20);
      reads_before = walk_reads;
      dequeue_now(0, backlogged);
      go();
      found = cycle_count;
      limit = cycle_count + 100;
      while (walk_reads == reads_before && cycle_count < limit)
        go();
      if (walk_reads == reads_before)
        fail("no walk read within 100 cycles of the dequeue that found the error, while bank 6 had two requests waiting");
      limit = found + 300;
      while (q_reconcile[backlogged] && cycle_count < limit)
        go();
      if (q_reconcile[backlogged])
        fail("no credit adjustment within 300 cycles of the dequeue that found the error, while bank 6 had two requests waiting");
      go(45);
      dequeue_now(0, backlogged);
      go(30);
      if (ready_drops - drops > 2)
        fail($sformatf("every west ready dropped in %0d cycles for the notice and the fix of bank 6", ready_drops - drops));
      else if (errors == errors_before)
        $display("CHECK [slots under a backlog] notice, walk, fix and adjustment of bank 6 with two requests waiting in every cycle, readies dropped in %0d cycles, adjustment %0d cycles after the error",
                 ready_drops - drops, last_adjustment - found);
      press_stop();
      settle();
      read_queue(backlogged, 0, 3);
      drain(one);
      settle();
    end

    label = "M8 to M10 contents";
    begin
      int all[$];
      all.push_back(long_queue);
      all.push_back(rewalked);
      drain(all);
      settle();
      read_queues(all, 2, 3);
    end
  endtask

  // sixteen dequeues of bank 0 in consecutive slots on lane 0, each issuing a link read
  int full_table[$];

  task automatic table_burst();
    longint retries = retry_count;
    bit strict = strict_latency;
    strict_latency = 1;
    foreach (full_table[k]) begin
      put_dequeue(0, full_table[k]);
      go_accepted("dequeue of a full-table burst");
    end
    while (response_expect[0].size() != 0)
      go();
    strict_latency = strict;
    retries = retry_count - retries;
    $display("NOTE [%s] %0d dequeues of bank 0 in consecutive slots, %0d RETRY, link-read latency %0d", label,
             full_table.size(), retries, latency);
    if (retries != 0)
      fail($sformatf("%0d RETRY among 16 dequeues of bank 0 in consecutive slots, each with three or more free pending-head entries in prepare",
                     retries));
    else
      $display("CHECK [R10] 16 dequeues of bank 0 in consecutive slots at link-read latency %0d, no RETRY", latency);
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    int all[$];
    int rated[$];
    longint release_cycle;
    strict_latency = 0;
    stall_allowance = 24;
    watchdog_cycles = 20000;

    label = "R10 core reset alone";
    working_set(16, 0, 499);
    rated_traffic(300, 1, 1);
    @(negedge clk);
    #(period / 4.0);
    rst_n = 0;
    in_reset = 1;
    forget_everything();
    @(negedge clk);
    rated_cycle(1, 1);
    repeat (6) @(negedge clk);
    #(period / 4.0);
    rst_n = 1;
    core_release_time = $realtime;
    in_reset = 0;
    first_accept_after_reset = -1;
    release_cycle = cycle_count + 1;
    wait_ready(400);
    go(2);
    if (first_accept_after_reset < 0)
      fail("the requests held through the reset were never accepted");
    else
      $display("CHECK [R10] requests held from the first cycle after the core reset accepted at cycle %0d, %0d cycles after release",
               first_accept_after_reset, first_accept_after_reset - release_cycle);

    // The scrubber starts at index 0 after the reset and visits at most one queue a cycle, so a
    // queue of index 511 keeps its credit and time stamp for 511 cycles except by its own operations
    label = "shaper across an injection";
    begin
      int injected = queue_of(3, 511);
      int errors_before = errors;
      q_unscrubbed_until[injected] = release_cycle + 511;
      beat(3, 1, 5, 10);
      beat(3, 1, 6, 2047);
      beat(3, injected >> 3, 1, 1);
      go(200);
      beat(3, injected >> 3, 3, (1 << 12) | (60 << 6) | 60);
      go(40);
      read_queue(injected, 4, 7);
      if (cycle_count >= q_unscrubbed_until[injected])
        bench_fault("credit and time stamp read after the scrubber may have reached the injected queue");
      else if (errors == errors_before)
        $display("CHECK [INJECT_ERROR] credit and time stamp unchanged by an injection 200 cycles after the profile was set");
    end
    rated_traffic(300, 1, 1);
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    drain(all);
    settle();

    label = "R10 timestamp reset alone";
    for (int b = 0; b < 8; b++) begin
      beat(b, 1, 5, (4 << 8) | 100);
      beat(b, 1, 6, 2047);
      rated.push_back(queue_of(b, 500));
    end
    foreach (rated[i])
      beat(rated[i] & 7, rated[i] >> 3, 1, 1);
    fill(rated, 6);
    rated_traffic(200, 1, 1);
    drain(rated[0:0]);
    for (int i = 0; i < 8; i++) begin
      while (deq_present[i % 4])
        go();
      put_dequeue(i % 4, rated[i]);
      if (i % 4 == 3)
        go();
    end
    rated_traffic(40, 1, 1);
    #(ts_period * 0.3);
    ts_rst_n = 0;
    ts_window_start.push_back($realtime);
    ts_window_end.push_back(1.0e18);
    repeat (100) begin
      if (!(&enq_ready && &deq_ready))
        fail("west ports not ready during a timestamp reset");
      rated_cycle(1, 1);
      go();
    end
    while (!lanes_idle())
      go();
    #(period / 4.0);
    ts_rst_n = 1;
    ts_window_end[ts_window_end.size() - 1] = $realtime;
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      put_enqueue(i, rated[i], allocate_cell());
      put_dequeue(i, rated[4 + i]);
    end
    go();
    $display("CHECK [R10] operations on rated queues in the first cycle after the timestamp reset");
    rated_traffic(300, 1, 1);
    settle();
    read_queues(rated, 4, 7);
    for (int i = 0; i < 8; i++) begin
      while (deq_present[i % 4])
        go();
      put_dequeue(i % 4, rated[i]);
      if (i % 4 == 3)
        go();
    end
    settle();
    read_queues(rated, 4, 7);
    drain(rated);
    all.delete();
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    drain(all);
    settle();

    // A dequeue samples the free entries in prepare, while the two ahead of it have not yet taken
    // theirs in execute, so the last of sixteen dequeues in consecutive slots finds exactly three
    // free. A link-read latency of 24 keeps every entry of the burst live until the reset.
    label = "R10 core reset with every pending-head entry live";
    set_link_latency(24);
    full_table.delete();
    for (int k = 0; k < 16; k++)
      full_table.push_back(queue_of(0, 384 + k));
    fill(full_table, 3);
    settle();
    table_burst();
    core_reset(8);
    wait_ready(400);
    fill(full_table, 3);
    settle();
    table_burst();
    settle();
    drain(full_table);
    settle();
  endtask

  // Each link read takes the run's latency, or a shorter one with a chance of short_percent. A
  // lane's latency drops only as far as keeps its responses in request order, so a short draw
  // can wait for a read that follows a gap on its lane.
  function automatic void spread_cycle();
    longint next_edge = cycle_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      int value = latency;
      if (!lrd_req_valid[lane])
        continue;
      if (random_below(100) < short_percent)
        short_wanted[lane] = 1;
      if (short_wanted[lane] && latency > 1) begin
        value = 1 + random_below(latency - 1);
        if (next_edge + value <= lane_arrival[lane])
          value = int'(lane_arrival[lane] - next_edge + 1);
        if (value < latency)
          short_wanted[lane] = 0;
      end
      spread_latency[lane] = value;
    end
  endfunction

  // longest of a few queues drawn at random from those with no dequeue outstanding
  function automatic int longest_of_draw(int queues[$], int draws);
    int free[$];
    int best = -1;
    foreach (queues[i])
      if (!dequeue_busy[queues[i]])
        free.push_back(queues[i]);
    for (int k = 0; k < draws && free.size() != 0; k++) begin
      int i = random_below(free.size());
      if (best < 0 || q_length[free[i]] > q_length[best])
        best = free[i];
      free.delete(i);
    end
    return best;
  endfunction

  function automatic int random_long_queue(int queues[$]);
    int choices[$];
    foreach (queues[i])
      if (!dequeue_busy[queues[i]] && q_length[queues[i]] >= 3)
        choices.push_back(queues[i]);
    if (choices.size() == 0)
      return -1;
    return choices[random_below(choices.size())];
  endfunction

  // figures of one traffic pattern, summed over its windows
  longint pattern_cycles;
  longint pattern_dequeues;
  longint pattern_retries;
  longint pattern_late;
  longint pattern_reads[5];
  longint mark_cycle;
  longint mark_dequeues;
  longint mark_retries;
  longint mark_late;
  longint mark_reads[5];

  function automatic void pattern_clear();
    pattern_cycles = 0;
    pattern_dequeues = 0;
    pattern_retries = 0;
    pattern_late = 0;
    for (int value = 1; value <= 4; value++)
      pattern_reads[value] = 0;
  endfunction

  function automatic void pattern_mark();
    mark_cycle = cycle_count;
    mark_dequeues = total_dequeues;
    mark_retries = retry_count;
    mark_late = retries_after_answer;
    for (int value = 1; value <= 4; value++)
      mark_reads[value] = reads_at[value];
  endfunction

  function automatic void pattern_add();
    pattern_cycles += cycle_count - mark_cycle;
    pattern_dequeues += total_dequeues - mark_dequeues;
    pattern_retries += retry_count - mark_retries;
    pattern_late += retries_after_answer - mark_late;
    for (int value = 1; value <= 4; value++)
      pattern_reads[value] += reads_at[value] - mark_reads[value];
  endfunction

  function automatic void pattern_report();
    $display("NOTE [%s] %0d dequeues, %0d RETRY, %0d RETRY accepted in or after the cycle of the queue's previous answer, in %0d cycles; link reads at latency 1, 2, 3, 4: %0d, %0d, %0d, %0d",
             label, pattern_dequeues, pattern_retries, pattern_late, pattern_cycles, pattern_reads[1],
             pattern_reads[2], pattern_reads[3], pattern_reads[4]);
    if (pattern_late == 0 && latency <= 4)
      $display("CHECK [%s] %0d dequeues, none accepted after its queue's previous answer is RETRY", label,
               pattern_dequeues);
  endfunction

  // one bank alone, its 24 queues in one macro pair, every dequeue lane busy
  task automatic lone_bank(int bank, int enqueue_lanes, int cycles);
    int queues[$];
    int block = 1 + random_below(3);
    longint stop;
    bit busy = 1;
    while (queues.size() < 24) begin
      int q = queue_of(bank, block * 128 + random_below(128));
      bit seen = 0;
      foreach (queues[i])
        if (queues[i] == q)
          seen = 1;
      if (!seen)
        queues.push_back(q);
    end
    fill(queues, 12);
    settle();
    pattern_mark();
    latency_spread = 1;
    short_percent = 75;
    stop = cycle_count + cycles;
    while (busy) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!deq_present[lane]) begin
          int q = random_long_queue(queues);
          if (q >= 0)
            put_dequeue(lane, q);
        end
      end
      for (int lane = 0; lane < enqueue_lanes; lane++)
        if (!enq_present[lane])
          put_enqueue(lane, queues[random_below(queues.size())], allocate_cell());
      spread_cycle();
      go();
      busy = 0;
      foreach (queues[i])
        if (dequeue_busy[queues[i]] || q_length[queues[i]] >= 3)
          busy = 1;
      if (enqueue_lanes > 0)
        busy = cycle_count < stop;
    end
    settle();
    latency_spread = 0;
    pattern_add();
    $display("NOTE [%s] bank %0d, queues of index %0d to %0d: %0d dequeues, %0d RETRY", label, bank, block * 128,
             block * 128 + 127, total_dequeues - mark_dequeues, retry_count - mark_retries);
    drain(queues);
    settle();
  endtask

  // dequeues that find few free pending-head entries, at a link-read latency of 4 or less
  task automatic run_entries();
    int all[$];
    int queues[$];
    int bank;
    longint cycles;
    longint dequeue_cycles = 0;
    retry_watch = 1;
    watchdog_cycles = cycle_count + 40000;

    // rated traffic, every queue of a bank in one macro pair
    label = "entries rated traffic";
    strict_latency = 1;
    stall_allowance = 2;
    working_set(64, 0, 127);
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    fill(all, 24);
    settle();
    pattern_clear();
    pattern_mark();
    latency_spread = 1;
    short_percent = 2;
    window_start = cycle_count + 1;
    for (int t = 0; t < 6200; t++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int q;
        int b = (t + lane) % 8;
        if (!enq_present[lane])
          put_enqueue(lane, working[b][random_below(working[b].size())], allocate_cell());
        b = (t + 4 + lane) % 8;
        if (!deq_present[lane]) begin
          q = longest_of_draw(working[b], 6);
          if (q >= 0)
            put_dequeue(lane, q);
        end
      end
      spread_cycle();
      go();
    end
    window_end = cycle_count + 1;
    cycles = window_end - window_start;
    settle();
    latency_spread = 0;
    pattern_add();
    pattern_report();
    $display("NOTE [%s] %0d enqueues and %0d dequeues accepted in %0d cycles", label, window_enqueues, window_dequeues,
             cycles);
    if (window_enqueues != 4 * cycles || window_dequeues != 4 * cycles)
      fail($sformatf("%0d enqueues and %0d dequeues accepted in %0d cycles of rated traffic", window_enqueues,
                     window_dequeues, cycles));
    window_start = -1;
    drain(all);
    settle();

    // one bank, four dequeue lanes, then two enqueue lanes beside them
    label = "entries one bank";
    strict_latency = 0;
    stall_allowance = 40;
    pattern_clear();
    for (int b = 0; b < 8; b++)
      lone_bank(b, 0, 0);
    pattern_report();
    label = "entries one bank with enqueues";
    pattern_clear();
    lone_bank(random_below(8), 2, 2500);
    pattern_report();

    // a dequeue of a long queue in every cycle, 48 queues over all four macro pairs
    label = "entries dequeue every cycle";
    strict_latency = 1;
    stall_allowance = 2;
    bank = random_below(8);
    for (int block = 0; block < 4; block++) begin
      int found = 0;
      while (found < 12) begin
        int q = queue_of(bank, block * 128 + random_below(128));
        bit seen = 0;
        foreach (queues[i])
          if (queues[i] == q)
            seen = 1;
        foreach (working[bank][i])
          if (working[bank][i] == q)
            seen = 1;
        if (!seen) begin
          queues.push_back(q);
          found++;
        end
      end
    end
    $display("NOTE [%s] bank %0d", label, bank);
    fill(queues, 70);
    settle();
    pattern_clear();
    pattern_mark();
    for (int t = 0; t < 3000; t++) begin
      int q = deq_present[t % 4] ? -1 : longest_of_draw(queues, 6);
      if (q >= 0 && q_length[q] >= 3) begin
        put_dequeue(t % 4, q);
        dequeue_cycles++;
      end
      go();
    end
    settle();
    pattern_add();
    pattern_report();
    if (dequeue_cycles != 3000)
      bench_fault($sformatf("a dequeue of a long queue in %0d of 3000 cycles", dequeue_cycles));
    drain(queues);
    settle();
  endtask

  // forced scrubs at rated traffic, seen in the time stamps of untouched queues
  task automatic run_scrub();
    int idle_queue = queue_of(0, 40);
    int reads[8][64];
    int all[$];
    longint start_cycle;
    longint read_cycle;
    longint low_bound;
    longint high_bound;
    longint cycles;
    strict_latency = 0;
    stall_allowance = 8;
    watchdog_cycles = 45000;
    label = "R6 forced scrub";
    // the setup goes out back to back, so that few idle slots move the scrubber before the traffic
    void'(put_beat(0, 2, 5, 50));
    go();
    while (enq_present[0])
      go();
    void'(put_beat(0, 2, 6, 2047));
    go();
    while (enq_present[0])
      go();
    void'(put_beat(0, 40, 1, 2));
    go();
    enqueue_now(1, idle_queue);
    go();
    enqueue_now(1, idle_queue);
    go();
    working_set(32, 64, 511);
    start_cycle = cycle_count;
    window_start = cycle_count + 1;
    latency_max = 0;
    latency_min = 1000;
    rated_traffic(33500, 1, 1);
    window_end = cycle_count + 1;
    cycles = window_end - window_start;
    $display("FIGURE scrub_enq_per_cycle %0.5f", real'(window_enqueues) / real'(cycles));
    $display("NOTE [%s] %0d cycles at rated traffic, dequeue latency %0d to %0d", label, cycles, latency_min,
             latency_max);
    window_start = -1;
    read_cycle = cycle_count;
    for (int index = 0; index < 64; index++) begin
      for (int b = 0; b < 8; b++) begin
        while (beat_pending) begin
          rated_cycle(1, 1);
          go();
        end
        beat_pending = 1;
        beat_bank = b;
        beat_argument = index;
        beat_opcode = 0;
        beat_data = 6;
        rated_cycle(1, 1);
        reads[b][index] = beat_pending ? -1 : beat_serial;
        if (beat_pending) begin
          while (beat_pending) begin
            go();
            rated_cycle(1, 1);
          end
          reads[b][index] = beat_serial;
        end
        go();
      end
    end
    settle();
    low_bound = (ticks_bound(edge_time(start_cycle), 1) + 128) >> 7;
    high_bound = (ticks_bound(edge_time(read_cycle), 0) >> 7) - 1;
    for (int b = 0; b < 8; b++) begin
      int seen = 0;
      int first = -1;
      for (int index = 0; index < 64; index++) begin
        longint value = answer_value[reads[b][index]];
        if (answer_status[reads[b][index]] == OK && value >= low_bound && value <= high_bound) begin
          seen++;
          if (first < 0)
            first = index;
        end
      end
      if (seen == 0)
        fail($sformatf("bank %0d: no scrub of an untouched queue during %0d cycles at rated traffic", b, cycles));
      else
        $display("CHECK [R6] bank %0d: %0d untouched queues scrubbed at rated traffic, first at index %0d", b,
                 seen, first);
    end

    label = "R6 refill across the sweep";
    dequeue_now(0, idle_queue);
    go(20);
    read_queue(idle_queue, 4, 7);
    for (int b = 0; b < 8; b++)
      foreach (working[b][i])
        all.push_back(working[b][i]);
    all.push_back(idle_queue);
    drain(all);
    settle();

    // With two requests for bank 6 waiting in every cycle its only scrub is the forced one, seen in
    // the time stamp of a queue that nothing else touches. The scrubber stands still while the
    // bank is busy, so the queues pressed lie half a sweep away from the one it scrubbed last.
    label = "R6 forced scrub under a backlog";
    begin
      int coarse[512];
      int fine[512];
      longint stamp[512];
      longint newest = -1;
      int last_scrubbed = 0;
      longint drops;
      int seen = 0;
      int first = -1;
      int errors_before = errors;
      for (int index = 0; index < 512; index++) begin
        for (int field = 6; field < 8; field++) begin
          while (enq_present[0])
            go();
          if (field == 6)
            coarse[index] = put_beat(6, index, 0, field);
          else
            fine[index] = put_beat(6, index, 0, field);
          go();
        end
      end
      wait_answers();
      for (int index = 0; index < 512; index++) begin
        stamp[index] = (answer_value[coarse[index]] << 7) | answer_value[fine[index]];
        if (stamp[index] > newest)
          newest = stamp[index];
      end
      for (int index = 0; index < 512; index++)
        if (stamp[index] == newest && stamp[(index + 1) % 512] != newest)
          last_scrubbed = index;
      press_first = (last_scrubbed + 256) % 512;

      watchdog_cycles = cycle_count + 40000;
      drops = ready_drops;
      start_cycle = cycle_count;
      press_bank = 6;
      go(34000);
      press_stop();
      drops = ready_drops - drops;
      read_cycle = cycle_count;
      settle();
      for (int index = 0; index < 512; index++) begin
        coarse[index] = -1;
        if ((index - press_first + 512) % 512 < 28)
          continue;
        while (enq_present[0])
          go();
        coarse[index] = put_beat(6, index, 0, 6);
        go();
      end
      wait_answers();
      low_bound = (ticks_bound(edge_time(start_cycle), 1) + 128) >> 7;
      high_bound = ticks_bound(edge_time(start_cycle + 32768), 1) >> 7;
      for (int index = 0; index < 512; index++) begin
        if (coarse[index] < 0)
          continue;
        if (answer_status[coarse[index]] == OK && answer_value[coarse[index]] >= low_bound &&
            answer_value[coarse[index]] <= high_bound) begin
          seen++;
          if (first < 0)
            first = index;
        end
      end
      if (seen == 0)
        fail($sformatf("bank 6: no scrub in the first 32,768 of %0d cycles with two requests waiting in every cycle, last scrub before them at index %0d",
                       read_cycle - start_cycle, last_scrubbed));
      if (drops > 1)
        fail($sformatf("every west ready dropped in %0d of %0d cycles with two requests for bank 6 waiting",
                       drops, read_cycle - start_cycle));
      if (seen != 0 && drops <= 1 && errors == errors_before)
        $display("CHECK [R6] bank 6 scrubbed queue %0d, after queue %0d, under a backlog of two requests, readies dropped in %0d of %0d cycles",
                 first, last_scrubbed, drops, read_cycle - start_cycle);
    end

    burst_dequeues(8, 640);
  endtask

  // shaper arithmetic
  task automatic run_review();
    int pairs[$];
    int empties[$];
    int ceiling_queue;
    int floor_queue;
    int profile_queue;
    int flushed_queue;
    int errors_before;
    longint drops;
    longint arrival;
    int all[$];
    strict_latency = 1;
    stall_allowance = 2;
    watchdog_cycles = 30000;
    discover_profiles();

    label = "shaper profiles";
    for (int b = 0; b < 8; b++) begin
      beat(b, 1, 5, 10);
      beat(b, 1, 6, 2047);
      beat(b, 2, 5, 12'hFFF);
      beat(b, 2, 6, 1);
      beat(b, 4, 5, (6 << 8) | 3);
      beat(b, 4, 6, 100);
    end
    for (int p = 1; p <= 4; p++) begin
      beat(0, p, 4, 0);
      beat(5, p, 4, 1);
    end

    // review case 2, operations one or two slots apart refill once
    label = "review case 2";
    for (int i = 0; i < 16; i++)
      pairs.push_back(fresh_queue(i % 8));
    foreach (pairs[i])
      beat(pairs[i] & 7, pairs[i] >> 3, 1, 1);
    fill(pairs, 3);
    for (int round = 0; round < 3; round++) begin
      go(700);
      foreach (pairs[i]) begin
        plan_step(4 * i, STEP_ENQUEUE, i % 4, pairs[i]);
        plan_step(4 * i + 1 + ((i + round) % 2), STEP_DEQUEUE, i % 4, pairs[i]);
      end
      play();
      go(30);
      read_queues(pairs, 4, 5);
    end
    $display("CHECK [review case 2] 48 operation pairs 1 or 2 slots apart after 700 idle cycles, credit read back");

    // an answer without a cell, then an enqueue one or two slots later
    label = "M3 enqueue behind an EMPTY dequeue";
    empties.delete();
    for (int i = 0; i < 8; i++)
      empties.push_back(fresh_queue(i));
    foreach (empties[i])
      beat(empties[i] & 7, empties[i] >> 3, 1, 1);
    go(700);
    foreach (empties[i]) begin
      plan_step(4 * i, STEP_DEQUEUE, i % 4, empties[i]);
      plan_step(4 * i + 1 + (i % 2), STEP_ENQUEUE, i % 4, empties[i]);
    end
    play();
    go(30);
    read_queues(empties, 4, 7);
    $display("CHECK [M3] 8 enqueues one or two slots behind an EMPTY dequeue after 700 idle cycles, credit read back");

    label = "shaper ceiling and saturation";
    ceiling_queue = fresh_queue(0);
    beat(0, ceiling_queue >> 3, 1, 2);
    go(100);
    read_queue(ceiling_queue, 4, 5);
    enqueue_now(0, ceiling_queue);
    go(40);
    read_queue(ceiling_queue, 4, 5);
    enqueue_now(0, ceiling_queue);
    go(3);
    dequeue_now(0, ceiling_queue);
    go(20);
    read_queue(ceiling_queue, 4, 7);

    label = "shaper floor";
    strict_latency = 0;
    stall_allowance = 24;
    floor_queue = fresh_queue(1);
    // dequeues of one queue stay three slots apart, since two slots apart the second is RETRY
    repeat (2100) begin
      while (enq_present[0] || deq_present[0])
        go();
      put_enqueue(0, floor_queue, allocate_cell());
      put_dequeue(0, floor_queue);
      go(3);
    end
    settle();
    read_queue(floor_queue, 4, 5);
    $display("CHECK [shaper floor] 2100 charges on a queue of rate zero");

    label = "shaper profile 4, reset and refused profiles";
    strict_latency = 1;
    stall_allowance = 2;
    profile_queue = fresh_queue(2);
    beat(2, profile_queue >> 3, 1, 4);
    enqueue_now(0, profile_queue);
    go(3);
    enqueue_now(0, profile_queue);
    go(300);
    dequeue_now(0, profile_queue);
    go(20);
    read_queue(profile_queue, 2, 7);
    beat(2, profile_queue >> 3, 2, 0);
    read_queue(profile_queue, 2, 7);
    beat(2, profile_queue >> 3, 1, profile_limit);
    beat(2, profile_queue >> 3, 1, 63);
    read_queue(profile_queue, 3, 3);

    // The pressed queues of bank 5 lie in the macro of the dequeued one, so the execute register
    // cancels every copy of its resolved entry and only a flush scrub can write it. The successor
    // is in the port register on edge r and resolves the entry on r + 2, the scan offers it at most
    // two cycles later, and slot_req rises after 127 cycles of waiting, so the readies drop once from
    // r + 130 to r + 150.
    label = "flush slot under a backlog";
    strict_latency = 0;
    stall_allowance = 24;
    flushed_queue = queue_of(5, 480);
    fill('{flushed_queue}, 4);
    settle();
    errors_before = errors;
    drops = ready_drops;
    press_bank = 5;
    go(4);
    dequeue_now(0, flushed_queue);
    go(320);
    press_stop();
    drops = ready_drops - drops;
    arrival = q_successor_edge[flushed_queue];
    if (drops != 1)
      fail($sformatf("every west ready dropped in %0d cycles for the flush of a resolved entry of bank 5", drops));
    else if (last_drop < arrival + 130 || last_drop > arrival + 150)
      fail($sformatf("west readies dropped %0d cycles after the successor reached bank 5, expected 130 to 150",
                     last_drop - arrival));
    else if (errors == errors_before)
      $display("CHECK [flush slot] readies dropped once, %0d cycles after the successor of a resolved entry reached a pressed bank",
               last_drop - arrival);
    settle();

    all = pairs;
    foreach (empties[i])
      all.push_back(empties[i]);
    all.push_back(ceiling_queue);
    all.push_back(profile_queue);
    all.push_back(flushed_queue);
    drain(all);
    settle();
  endtask

  // run

  initial begin
    init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("lrd_latency=%d", latency))
      latency = 1;
    if (latency < 1 || latency > 31) begin
      fail($sformatf("link-read latency %0d outside 1 to 31", latency));
      latency = 1;
    end
    if (!$value$plusargs("trace=%d", traced))
      traced = -1;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= longint'(seed) * 64'h2545F4914F6CDD1D;
    answer_done = new[4096];
    answer_status = new[4096];
    answer_value = new[4096];
    answer_latency = new[4096];
    for (int lane = 0; lane < LANES; lane++) begin
      enq_present[lane] = 0;
      enq_present_qid[lane] = 0;
      enq_present_cell[lane] = 0;
      deq_present[lane] = 0;
      deq_present_qid[lane] = 0;
    end
    cfg_present = 0;
    for (int q = 0; q < QUEUES; q++) begin
      dequeue_busy[q] = 0;
      answered_slot[q] = NEVER;
      dequeues_open[q] = 0;
      queue_answered_at[q] = NEVER;
    end
    for (int c = 0; c < CELLS; c++)
      cell_live[c] = 0;
    for (int b = 0; b < 8; b++) begin
      fresh_index[b] = 0;
      bank_slot_next[b] = 0;
    end
    for (int lane = 0; lane < 2 * LANES; lane++)
      lane_slot_next[lane] = 0;
    for (int lane = 0; lane < LANES; lane++)
      press_serial[lane] = 0;
    for (int i = 0; i < 8; i++)
      status_count[i] = 0;
    latency_min = 1000;
    first_accept_after_reset = -1;
    $display("NOTE run %s, link-read latency %0d, clock %0.3f ns", test_name, latency, period);

    rst_n = 0;
    ts_rst_n = 0;
    repeat (8) @(negedge clk);
    ts_rst_n = 1;
    repeat (2) @(negedge clk);
    #(period / 4.0);
    rst_n = 1;
    core_release_time = $realtime;
    in_reset = 0;
    checking = 1;
    label = "reset";
    wait_ready(400);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hazards": run_hazards();
      "scheduler": begin
        int base_latency;
        base_latency = latency;
        run_scheduler();
        if (base_latency <= 4) begin
          set_link_latency(base_latency);
          run_entries();
        end
      end
      "config": run_config();
      "ecc": run_ecc();
      "resets": run_resets();
      "scrub": run_scrub();
      "review": run_review();
      "reconcile": run_reconcile();
      default: fail({"unknown run ", test_name});
    endcase

    label = "end";
    settle(60);
    if (open_reconciles() != 0)
      fail($sformatf("%0d reconciliations never closed", open_reconciles()));
    $display("NOTE answers OK %0d, LAST %0d, EMPTY %0d, RETRY %0d, PAUSED %0d, FAILED %0d, NOPROFILE %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], status_count[5],
             status_count[6]);
    $display("NOTE %0d enqueues, %0d dequeues, %0d configuration beats, %0d credit adjustments, %0d RETRY, %0d walk reads, %0d cycles",
             total_enqueues, total_dequeues, total_beats, total_adjustments, retry_count, walk_reads, cycle_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
