`timescale 1ns/1ps

module qdm_bank_tb;

  localparam int QUEUES = 512;
  localparam int PROFILES = 16;
  localparam int TIME_MODULO = 1 << 24;
  localparam longint CREDIT_MIN = -(64'sd1 << 21);
  localparam int REFILL_MAX = (1 << 21) - 1;

  // bank input register on edge 2, output registers on edge 8
  localparam int ANSWER_DELAY = 7;

  // a link read on the bank pins reaches the top pins two cycles later, and the response
  // takes one more cycle through the top's port register
  localparam int LINK_DELAY = 3;

  localparam logic [1:0] OP_ENQUEUE = 2'd0;
  localparam logic [1:0] OP_DEQUEUE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;

  localparam int OK = 0;
  localparam int LAST = 1;
  localparam int EMPTY = 2;
  localparam int RETRY = 3;
  localparam int PAUSED = 4;
  localparam int FAILED = 5;
  localparam int NOPROFILE = 6;
  localparam int ERROR = 7;

  localparam int READ_QUEUE = 0;
  localparam int SET_QUEUE_PROFILE = 1;
  localparam int RESET_QUEUE = 2;
  localparam int INJECT_ERROR = 3;
  localparam int READ_PROFILE = 4;
  localparam int WRITE_RATE = 5;
  localparam int WRITE_BURST = 6;

  // clock

  real period = 1.176;
  logic clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // design under test

  logic rst_n = 0;
  logic tick = 0;
  logic cmd_valid = 0;
  logic [1:0] cmd_op = '0;
  logic [1:0] cmd_lane = '0;
  logic [8:0] cmd_index = '0;
  logic [16:0] cmd_cell = '0;
  logic slot_grant = 0;
  logic [3:0] lrsp_valid = '0;
  logic [15:0] lrsp_entry = '0;
  logic [67:0] lrsp_next = '0;
  logic notice_grant = 0;
  logic fix_valid = 0;
  logic [8:0] fix_index = '0;
  logic [17:0] fix_count = '0;
  logic fix_fail = 0;
  logic [3:0] scan_out;
  logic ready;
  logic slot_req;
  logic rsp_valid;
  logic [1:0] rsp_lane;
  logic rsp_cfg;
  logic [16:0] rsp_cell;
  logic [3:0] rsp_status;
  logic lwr_valid;
  logic [1:0] lwr_lane;
  logic [16:0] lwr_addr;
  logic [16:0] lwr_next;
  logic lrd_valid;
  logic [1:0] lrd_lane;
  logic [3:0] lrd_entry;
  logic [16:0] lrd_addr;
  logic notice_waiting;
  logic notice_valid;
  logic [8:0] notice_index;
  logic [16:0] notice_head;
  logic [16:0] notice_tail;
  logic [17:0] notice_length;
  logic notice_nonempty;
  logic notice_bad;

  qdm_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .tick(tick),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_lane(cmd_lane),
    .cmd_index(cmd_index),
    .cmd_cell(cmd_cell),
    .slot_grant(slot_grant),
    .lrsp_valid(lrsp_valid),
    .lrsp_entry(lrsp_entry),
    .lrsp_next(lrsp_next),
    .notice_grant(notice_grant),
    .fix_valid(fix_valid),
    .fix_index(fix_index),
    .fix_count(fix_count),
    .fix_fail(fix_fail),
    .ready(ready),
    .slot_req(slot_req),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_cfg(rsp_cfg),
    .rsp_cell(rsp_cell),
    .rsp_status(rsp_status),
    .lwr_valid(lwr_valid),
    .lwr_lane(lwr_lane),
    .lwr_addr(lwr_addr),
    .lwr_next(lwr_next),
    .lrd_valid(lrd_valid),
    .lrd_lane(lrd_lane),
    .lrd_entry(lrd_entry),
    .lrd_addr(lrd_addr),
    .notice_waiting(notice_waiting),
    .notice_valid(notice_valid),
    .notice_index(notice_index),
    .notice_head(notice_head),
    .notice_tail(notice_tail),
    .notice_length(notice_length),
    .notice_nonempty(notice_nonempty),
    .notice_bad(notice_bad)
  );

  // cycle and tick counts
  // inputs change and outputs are checked on falling edges

  longint cycle = 0;
  longint ticks = 0;
  longint watchdog_cycles = 20000;
  int errors = 0;
  string test_name = "bank_fix";
  string label = "start";

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && tick)
      ticks = ticks + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (%s): %s", cycle, label, text);
  endfunction

  function automatic int bank_time();
    return int'(ticks % TIME_MODULO);
  endfunction

  // reference state

  int cells[QUEUES][$];
  int length[QUEUES];
  bit paused[QUEUES];
  bit failed[QUEUES];
  bit flagged[QUEUES];
  bit corrupt[QUEUES];
  int profile[QUEUES];
  longint credit[QUEUES];
  int stamp[QUEUES];
  int rate[PROFILES];
  int burst[PROFILES];
  int link[int];

  function automatic void clear_reference();
    for (int index = 0; index < QUEUES; index++) begin
      cells[index].delete();
      length[index] = 0;
      paused[index] = 0;
      failed[index] = 0;
      flagged[index] = 0;
      corrupt[index] = 0;
      profile[index] = 0;
      credit[index] = 0;
      stamp[index] = 0;
    end
    for (int number = 0; number < PROFILES; number++) begin
      rate[number] = 0;
      burst[number] = 0;
    end
  endfunction

  // refill and charge in one clamp, time stamp to now
  function automatic void refill(int index, int returned);
    longint elapsed;
    longint value;
    longint ceiling;
    int mantissa;
    int exponent;
    mantissa = 0;
    exponent = 0;
    ceiling = 1023;
    if (profile[index] < PROFILES) begin
      mantissa = rate[profile[index]] & 8'hFF;
      exponent = (rate[profile[index]] >> 8) & 4'hF;
      ceiling = (longint'(burst[profile[index]]) << 10) | 1023;
    end
    elapsed = longint'((bank_time() - stamp[index] + TIME_MODULO) % TIME_MODULO);
    value = (longint'(mantissa) * elapsed) << exponent;
    if (value > REFILL_MAX)
      value = REFILL_MAX;
    value = credit[index] + value - 1024 * returned;
    if (value < CREDIT_MIN)
      value = CREDIT_MIN;
    if (value > ceiling)
      value = ceiling;
    credit[index] = value;
    stamp[index] = bank_time();
  endfunction

  // the first command that reads a row with a double error in codeword 0 finds it
  function automatic void find_error(int index);
    if (corrupt[index]) begin
      corrupt[index] = 0;
      paused[index] = 1;
      flagged[index] = 1;
    end
  endfunction

  // expected outputs, each in the order the bank sends them

  typedef struct {
    longint due;
    int lane;
    bit cfg;
    int pointer;
    int status;
  } answer_t;

  typedef struct {
    longint due;
    int lane;
    int addr;
    int next;
  } link_t;

  typedef struct {
    int index;
    int head;
    int tail;
    int length;
    bit nonempty;
    bit bad;
  } notice_t;

  answer_t answers[$];
  link_t link_writes[$];
  link_t link_reads[$];
  notice_t notices[$];

  // link-read responses waiting for their cycle
  typedef struct {
    longint due;
    int lane;
    int entry;
    int next;
  } response_t;

  response_t responses[$];
  response_t held[$];
  bit holding = 0;
  int link_latency = 4;
  int checked[4];
  longint response_driven = -1;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s passed %0d cycles at %s", test_name, watchdog_cycles, label);
      $finish;
    end
    if (!rst_n || !ready) begin
      if (rsp_valid || lwr_valid || lrd_valid || notice_valid)
        fail("valid output while the bank is in reset or initialisation");
    end
    if (rsp_valid) begin
      if (answers.size() == 0) begin
        fail($sformatf("unexpected answer lane %0d cfg %0d cell %0h status %0h", rsp_lane, rsp_cfg, rsp_cell,
                       rsp_status));
      end else begin
        answer_t want;
        want = answers.pop_front();
        checked[0]++;
        if (want.due != cycle || want.lane != int'(rsp_lane) || want.cfg != rsp_cfg
            || want.pointer != int'(rsp_cell) || want.status != int'(rsp_status))
          fail($sformatf("answer lane %0d cfg %0d cell %0h status %0h in cycle %0d, expected lane %0d cfg %0d cell %0h status %0h in cycle %0d",
                         rsp_lane, rsp_cfg, rsp_cell, rsp_status, cycle, want.lane, want.cfg, want.pointer,
                         want.status, want.due));
      end
    end
    if (lwr_valid) begin
      if (link_writes.size() == 0) begin
        fail($sformatf("unexpected link write %0h -> %0h", lwr_addr, lwr_next));
      end else begin
        link_t want;
        want = link_writes.pop_front();
        checked[1]++;
        if (want.due != cycle || want.lane != int'(lwr_lane) || want.addr != int'(lwr_addr)
            || want.next != int'(lwr_next))
          fail($sformatf("link write lane %0d %0h -> %0h in cycle %0d, expected lane %0d %0h -> %0h in cycle %0d",
                         lwr_lane, lwr_addr, lwr_next, cycle, want.lane, want.addr, want.next, want.due));
      end
      link[int'(lwr_addr)] = int'(lwr_next);
    end
    if (lrd_valid) begin
      response_t response;
      if (link_reads.size() == 0) begin
        fail($sformatf("unexpected link read of %0h", lrd_addr));
      end else begin
        link_t want;
        want = link_reads.pop_front();
        checked[2]++;
        if (want.due != cycle || want.lane != int'(lrd_lane) || want.addr != int'(lrd_addr))
          fail($sformatf("link read lane %0d of %0h in cycle %0d, expected lane %0d of %0h in cycle %0d",
                         lrd_lane, lrd_addr, cycle, want.lane, want.addr, want.due));
      end
      if (!link.exists(int'(lrd_addr)))
        fail($sformatf("link read of %0h, which no link write set", lrd_addr));
      response.lane = int'(lrd_lane);
      response.entry = int'(lrd_entry);
      response.next = link.exists(int'(lrd_addr)) ? link[int'(lrd_addr)] : 0;
      response.due = cycle + LINK_DELAY + link_latency;
      if (holding)
        held.push_back(response);
      else
        responses.push_back(response);
    end
    if (notice_valid) begin
      if (notices.size() == 0) begin
        fail($sformatf("unexpected notice for queue %0d", notice_index));
      end else begin
        notice_t want;
        want = notices.pop_front();
        checked[3]++;
        if (want.index != int'(notice_index) || want.head != int'(notice_head) || want.tail != int'(notice_tail)
            || want.length != int'(notice_length) || want.nonempty != notice_nonempty || want.bad != notice_bad)
          fail($sformatf("notice %0d head %0h tail %0h length %0d nonempty %0d bad %0d, expected %0d head %0h tail %0h length %0d nonempty %0d bad %0d",
                         notice_index, notice_head, notice_tail, notice_length, notice_nonempty, notice_bad,
                         want.index, want.head, want.tail, want.length, want.nonempty, want.bad));
      end
    end

    // link-read responses for this cycle
    lrsp_valid = '0;
    for (int position = 0; position < responses.size(); position++) begin
      if (responses[position].due == cycle) begin
        lrsp_valid[responses[position].lane] = 1'b1;
        lrsp_entry[responses[position].lane*4 +: 4] = 4'(responses[position].entry);
        lrsp_next[responses[position].lane*17 +: 17] = 17'(responses[position].next);
        response_driven = cycle;
      end
    end
    while (responses.size() != 0 && responses[0].due <= cycle)
      void'(responses.pop_front());
  end

  // held link-read responses, given two cycles after their release, one per cycle
  task automatic release_entry(int entry);
    for (int position = 0; position < held.size(); position++) begin
      if (held[position].entry == entry) begin
        response_t response;
        response = held[position];
        response.due = cycle + 2;
        responses.push_back(response);
        held.delete(position);
        return;
      end
    end
    fail($sformatf("no link read of entry %0d held", entry));
  endtask

  task automatic release_all();
    longint due;
    due = cycle + 2;
    holding = 0;
    while (held.size() != 0) begin
      response_t response;
      response = held.pop_front();
      response.due = due;
      responses.push_back(response);
      due++;
    end
  endtask

  // command slots
  // an empty slot answers a waiting slot request, as the steer does

  int grant_holdoff = 0;

  task automatic slot(bit valid, logic [1:0] op, int lane, int index, int pointer);
    cmd_valid = valid;
    cmd_op = op;
    cmd_lane = 2'(lane);
    cmd_index = 9'(index);
    cmd_cell = 17'(pointer);
    slot_grant = !valid && slot_req && grant_holdoff == 0;
    if (slot_grant)
      grant_holdoff = 3;
    else if (grant_holdoff != 0)
      grant_holdoff--;
    @(negedge clk);
    cmd_valid = 0;
    slot_grant = 0;
    notice_grant = 0;
    fix_valid = 0;
  endtask

  task automatic idle(int count);
    repeat (count) slot(0, 2'd0, 0, 0, 0);
  endtask

  function automatic void expect_answer(int lane, bit cfg, int pointer, int status);
    answer_t answer;
    answer.due = cycle + ANSWER_DELAY;
    answer.lane = lane;
    answer.cfg = cfg;
    answer.pointer = pointer;
    answer.status = status;
    answers.push_back(answer);
  endfunction

  // commands

  task automatic enqueue(int index, int pointer, int lane);
    find_error(index);
    if (cells[index].size() != 0) begin
      link_t write;
      write.due = cycle + ANSWER_DELAY;
      write.lane = lane;
      write.addr = cells[index][$];
      write.next = pointer;
      link_writes.push_back(write);
    end
    cells[index].push_back(pointer);
    length[index]++;
    refill(index, 0);
    slot(1, OP_ENQUEUE, lane, index, pointer);
  endtask

  task automatic dequeue(int index, int lane);
    int status;
    int pointer;
    find_error(index);
    pointer = 0;
    if (failed[index]) begin
      status = FAILED;
    end else if (paused[index]) begin
      status = PAUSED;
    end else if (profile[index] == 63) begin
      status = NOPROFILE;
    end else if (cells[index].size() == 0) begin
      status = EMPTY;
    end else begin
      pointer = cells[index].pop_front();
      status = cells[index].size() == 0 ? LAST : OK;
      if (cells[index].size() >= 2) begin
        link_t read;
        read.due = cycle + ANSWER_DELAY;
        read.lane = lane;
        read.addr = pointer;
        read.next = 0;
        link_reads.push_back(read);
      end
      length[index]--;
    end
    refill(index, status == OK || status == LAST ? 1 : 0);
    if ((status == OK || status == LAST) && credit[index] < 0)
      status = status | 8;
    expect_answer(lane, 0, pointer, status);
    slot(1, OP_DEQUEUE, lane, index, 0);
  endtask

  function automatic int field_value(int index, int field);
    int head;
    int tail;
    head = cells[index].size() != 0 ? cells[index][0] : 0;
    tail = cells[index].size() != 0 ? cells[index][$] : 0;
    case (field)
      0: return head;
      1: return tail;
      2: return length[index] & 17'h1FFFF;
      3: return ((length[index] >> 17) << 9) | (int'(failed[index]) << 8) | (int'(paused[index]) << 7)
                | (int'(cells[index].size() != 0) << 6) | profile[index];
      4: return int'((credit[index] >> 5) & 17'h1FFFF);
      5: return int'(credit[index] & 5'h1F);
      6: return (stamp[index] >> 7) & 17'h1FFFF;
      default: return stamp[index] & 7'h7F;
    endcase
  endfunction

  task automatic configure(int index, int opcode, int data, int status, int value);
    expect_answer(0, 1, value, status);
    slot(1, OP_CONFIG, 0, index, (opcode << 13) | (data & 13'h1FFF));
  endtask

  task automatic read_queue(int index, int field);
    find_error(index);
    configure(index, READ_QUEUE, field, OK, field_value(index, field));
  endtask

  task automatic read_all(int index);
    for (int field = 0; field < 8; field++)
      read_queue(index, field);
  endtask

  task automatic set_profile(int index, int number);
    find_error(index);
    refill(index, 0);
    profile[index] = number;
    credit[index] = 0;
    configure(index, SET_QUEUE_PROFILE, number, OK, 0);
  endtask

  task automatic reset_queue(int index);
    find_error(index);
    refill(index, 0);
    if (paused[index]) begin
      configure(index, RESET_QUEUE, 0, ERROR, 0);
    end else begin
      cells[index].delete();
      length[index] = 0;
      failed[index] = 0;
      credit[index] = 0;
      configure(index, RESET_QUEUE, 0, OK, 0);
    end
  endtask

  // two stored check bits of codeword 0 (positions 57 and 58) leave every field intact
  task automatic inject_double(int index);
    configure(index, INJECT_ERROR, (58 << 6) | 57, OK, 0);
    corrupt[index] = 1;
  endtask

  task automatic write_profile(int number, int new_rate, int new_burst);
    rate[number] = new_rate;
    burst[number] = new_burst;
    configure(number, WRITE_RATE, new_rate, OK, 0);
    configure(number, WRITE_BURST, new_burst, OK, 0);
    idle(4);
    configure(number, READ_PROFILE, 0, OK, new_rate);
    configure(number, READ_PROFILE, 1, OK, new_burst);
  endtask

  // commands of a queue in another macro keep every slot taken
  task automatic fill(int index, int count);
    repeat (count) read_queue(index, 1);
  endtask

  // answers, link writes and link reads still owed
  task automatic drain();
    int waited;
    waited = 0;
    while ((answers.size() != 0 || link_writes.size() != 0 || link_reads.size() != 0 || responses.size() != 0)
           && waited < 100) begin
      idle(1);
      waited++;
    end
    idle(12);
    if (answers.size() != 0 || link_writes.size() != 0 || link_reads.size() != 0)
      fail($sformatf("%0d answers, %0d link writes and %0d link reads never came", answers.size(),
                     link_writes.size(), link_reads.size()));
  endtask

  // reconciliation

  task automatic wait_notice_waiting();
    int waited;
    waited = 0;
    while (!notice_waiting && waited < 200) begin
      idle(1);
      waited++;
    end
    if (!notice_waiting)
      fail("notice_waiting stays low with a paused queue flagged");
  endtask

  // the expected notice is for the flagged queue of lowest index
  function automatic void expect_notice();
    notice_t notice;
    int index;
    index = -1;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (flagged[queue])
        index = queue;
    end
    if (index < 0) begin
      fail("notice granted with no queue flagged in the reference");
      return;
    end
    notice.index = index;
    notice.head = cells[index].size() != 0 ? cells[index][0] : 0;
    notice.tail = cells[index].size() != 0 ? cells[index][$] : 0;
    notice.length = length[index];
    notice.nonempty = cells[index].size() != 0;
    notice.bad = failed[index];
    notices.push_back(notice);
    flagged[index] = 0;
    length[index] = 0;
    refill(index, 0);
  endfunction

  task automatic poll();
    longint granted;
    wait_notice_waiting();
    expect_notice();
    notice_grant = 1;
    granted = cycle;
    idle(1);
    while (notices.size() != 0 && cycle < granted + 40)
      idle(1);
    if (notices.size() != 0)
      fail("no notice after the grant");
  endtask

  // a fix arrives while every slot is busy and its inputs change afterwards, so the bank
  // must apply the values that came with the pulse
  task automatic held_fix(int index, int count, bit failing, int filler, bit grant);
    fix_valid = 1;
    fix_index = 9'(index);
    fix_count = 18'(count);
    fix_fail = failing;
    if (grant) begin
      if (!notice_waiting)
        fail("notice_waiting low in the cycle of the fix");
      expect_notice();
    end
    notice_grant = grant;
    read_queue(filler, 1);
    fix_index = 9'(filler);
    fix_count = 18'(count + 77);
    fix_fail = !failing;
    read_queue(filler, 1);
    for (int beat = 0; beat < 6; beat++) begin
      if (notice_waiting)
        fail("notice_waiting high while a fix is held");
      read_queue(filler, 1);
    end
    if (failing) begin
      failed[index] = 1;
    end else begin
      length[index] += count;
    end
    paused[index] = 0;
    refill(index, 0);
    idle(2);
    fix_fail = 0;
    fix_index = '0;
    fix_count = '0;
  endtask

  // reset and initialisation, with commands that must be dropped

  task automatic start_bank();
    longint opened;
    rst_n = 0;
    idle(6);
    rst_n = 1;
    opened = cycle;
    clear_reference();
    slot(1, OP_ENQUEUE, 1, 7, 17'h1ABCD);
    slot(1, OP_DEQUEUE, 2, 7, 0);
    while (!ready && cycle < opened + 160)
      idle(1);
    if (!ready || cycle < opened + 128)
      fail($sformatf("ready %0d cycles after the reset", cycle - opened));
    idle(2);
    read_queue(7, 3);
    dequeue(7, 2);
  endtask

  // runs

  // the bank's time is carried past 2^22 with a tick in every cycle, because the timebase
  // gives one in about 2.7 cycles and would need 11 million
  task automatic run_time();
    int queue;
    int paced;
    int filler;
    longint target;
    int unsigned landed;
    queue = 165;
    paced = 300;
    filler = 3;
    target = (longint'(1) << 22) + 4099;
    watchdog_cycles = target + 20000;

    label = "profile";
    write_profile(1, 12'h001, 11'h7FF);
    set_profile(paced, 1);
    enqueue(queue, 17'h00101, 0);
    enqueue(queue, 17'h00202, 1);
    enqueue(queue, 17'h00303, 3);
    drain();
    read_all(queue);
    read_all(paced);
    drain();

    // every free slot goes to the scrubber, so no slot request can be due
    label = "ticks";
    tick = 1;
    repeat (int'(target - ticks)) @(negedge clk);
    tick = 0;
    idle(4);
    if (ticks != target)
      fail($sformatf("%0d ticks given, %0d planned", ticks, target));

    // the dequeue parks the row in an entry, whose row write carries the new time stamp, and
    // a single upset of a stored check bit of codeword 1 lands with that row write
    label = "late dequeue";
    dequeue(queue, 2);
    fill(filler, 8);
    landed = fakeregfile_128x64_upset::applied;
    fakeregfile_128x64_upset::request($sformatf("*.g_macro[%0d]*", 4 + queue / 128), 7'(queue % 128), 64'd1 << 60,
                                      1);
    fill(filler, 32);
    if (fakeregfile_128x64_upset::applied - landed != 1)
      fail($sformatf("%0d upsets landed with the row write of queue %0d, expected 1",
                     fakeregfile_128x64_upset::applied - landed, queue));
    read_all(queue);
    dequeue(paced, 1);
    read_all(paced);
    drain();
    dequeue(queue, 0);
    drain();
    dequeue(queue, 3);
    drain();
    dequeue(queue, 1);
    read_all(queue);
    drain();
  endtask

  task automatic run_fix();
    int first;
    int second;
    int third;
    int fourth;
    int filler;
    first = 18;
    second = 33;
    third = 196;
    fourth = 75;
    filler = 256;

    label = "lists";
    enqueue(first, 17'h10001, 0);
    enqueue(second, 17'h10011, 1);
    enqueue(first, 17'h10002, 2);
    enqueue(third, 17'h10021, 3);
    enqueue(first, 17'h10003, 1);
    enqueue(second, 17'h10012, 0);
    enqueue(third, 17'h10022, 2);
    enqueue(second, 17'h10013, 3);
    enqueue(fourth, 17'h10031, 0);
    enqueue(fourth, 17'h10032, 0);
    drain();
    read_all(first);
    drain();

    // fix held over busy slots while fix_fail, fix_index and fix_count change
    label = "held fix";
    inject_double(first);
    fill(filler, 8);
    dequeue(first, 1);
    drain();
    read_all(first);
    drain();
    poll();
    read_all(first);
    drain();
    held_fix(first, 3, 0, filler, 0);
    drain();
    read_all(first);
    dequeue(first, 0);
    drain();
    dequeue(first, 2);
    drain();
    dequeue(first, 3);
    drain();
    dequeue(first, 1);
    read_all(first);
    drain();

    // a poll in the cycle of a fix, which takes the first free slot before the notice
    label = "fix before notice";
    inject_double(second);
    inject_double(third);
    fill(filler, 8);
    dequeue(second, 0);
    dequeue(third, 3);
    drain();
    poll();
    idle(20);
    held_fix(second, 3, 0, filler, 1);
    idle(20);
    if (notices.size() != 0)
      fail("notice after the fix never came");
    drain();
    read_all(second);
    read_all(third);
    drain();
    held_fix(third, 2, 0, filler, 0);
    drain();
    read_all(third);
    dequeue(second, 2);
    dequeue(third, 1);
    drain();
    dequeue(second, 2);
    dequeue(third, 1);
    drain();
    dequeue(second, 2);
    dequeue(third, 1);
    drain();

    // failing fix held while fix_fail falls
    label = "failing fix";
    inject_double(fourth);
    fill(filler, 8);
    read_queue(fourth, 2);
    drain();
    poll();
    held_fix(fourth, 2, 1, filler, 0);
    drain();
    read_all(fourth);
    dequeue(fourth, 3);
    drain();
    reset_queue(fourth);
    drain();
    read_all(fourth);
    dequeue(fourth, 3);
    drain();

    run_flush_request();
    run_copy_order();
    run_inject_shaper();
  endtask

  // a resolved entry whose queue gets no operation, while every slot holds an operation on the
  // same macro, is offered to the flush scrub at most two cycles after it resolves and must raise
  // slot_req after waiting 127 cycles. Its successor is on lrsp in cycle D, captured on the next
  // edge and resolved on the one after, so the rise is seen from cycle D + 130 to D + 145.
  task automatic run_flush_request();
    int queue;
    int filler;
    longint driven;
    longint risen;
    longint granted;
    queue = 40;
    filler = 41;
    label = "flush request";
    idle(64);
    enqueue(queue, 17'h12001, 0);
    enqueue(queue, 17'h12002, 1);
    enqueue(queue, 17'h12003, 2);
    drain();
    if (slot_req)
      fail("slot_req high with no entry waiting");
    response_driven = -1;
    dequeue(queue, 1);
    risen = -1;
    for (int beat = 0; beat < 200 && risen < 0; beat++) begin
      read_queue(filler, 1);
      if (slot_req)
        risen = cycle;
    end
    driven = response_driven;
    if (driven < 0) begin
      fail("no link-read response was given");
    end else if (risen < 0) begin
      fail($sformatf("slot_req still low %0d cycles after the successor of a resolved entry", cycle - driven));
    end else if (risen < driven + 130 || risen > driven + 145) begin
      fail($sformatf("slot_req rose %0d cycles after the successor, expected 130 to 145", risen - driven));
    end else begin
      $display("NOTE slot_req rose %0d cycles after the successor of a resolved entry", risen - driven);
    end
    repeat (4) begin
      read_queue(filler, 1);
      if (risen >= 0 && !slot_req)
        fail("slot_req fell with every slot taken by a command");
    end

    // the empty slot takes the flush scrub, which writes the row
    granted = -1;
    for (int wait_slot = 0; wait_slot < 20; wait_slot++) begin
      if (granted < 0 && slot_req)
        granted = cycle;
      idle(1);
      if (granted >= 0 && slot_req)
        fail("slot_req high after its grant");
    end
    if (granted < 0)
      fail("no slot granted for the flush scrub");
    dequeue(queue, 2);
    drain();
    dequeue(queue, 0);
    read_all(queue);
    drain();
    if (slot_req)
      fail("slot_req high with the flushed entry written");
  endtask

  // Entries 0 to 13 are taken by dequeues whose link reads are held, and every slot holds an
  // operation on macro 1, which cancels every copy of entries 4 and 6 (queues of macro 1). Entry 5
  // (a queue of macro 2) resolves after them and must still be copied in turn, so that three
  // entries are free again and a dequeue is not RETRY.
  task automatic run_copy_order();
    int queues[14];
    int filler;
    int probe;
    int number;
    filler = 160;
    probe = 170;
    for (int entry = 0; entry < 14; entry++)
      queues[entry] = 400 + entry;
    queues[4] = 140;
    queues[5] = 280;
    queues[6] = 150;
    label = "copy order";
    idle(32);
    number = 0;
    foreach (queues[entry]) begin
      repeat (3) begin
        enqueue(queues[entry], 17'h14000 + number, number % 4);
        number++;
      end
    end
    enqueue(probe, 17'h14100, 0);
    enqueue(probe, 17'h14101, 1);
    drain();

    // 14 entries waiting, so fewer than three are free
    holding = 1;
    foreach (queues[entry])
      dequeue(queues[entry], entry % 4);
    fill(filler, 12);
    if (held.size() != 14) begin
      fail($sformatf("%0d link reads held, expected 14", held.size()));
    end else begin
      foreach (queues[entry]) begin
        if (held[entry].entry != entry)
          fail($sformatf("link read of queue %0d on entry %0d, expected entry %0d", queues[entry],
                         held[entry].entry, entry));
      end
    end
    expect_answer(2, 0, 0, RETRY);
    slot(1, OP_DEQUEUE, 2, probe, 0);
    fill(filler, 4);

    // entries 4 and 6 stay resolved, entry 5 is written and freed
    release_entry(4);
    release_entry(6);
    fill(filler, 4);
    release_entry(5);
    fill(filler, 12);
    dequeue(probe, 2);
    fill(filler, 8);

    release_all();
    drain();
    foreach (queues[entry])
      dequeue(queues[entry], entry % 4);
    dequeue(probe, 3);
    drain();
    foreach (queues[entry])
      read_all(queues[entry]);
    drain();
  endtask

  // no refill and no new time stamp from an injection, with every slot from the profile set to
  // the reads taken by a command so that no scrub visits the queue
  task automatic run_inject_shaper();
    int queue;
    int filler;
    queue = 301;
    filler = 256;
    label = "injection and the shaper";
    write_profile(2, 12'h010, 11'h7FF);
    set_profile(queue, 2);
    fill(filler, 8);
    tick = 1;
    fill(filler, 60);
    tick = 0;
    fill(filler, 8);
    configure(queue, INJECT_ERROR, (1 << 12) | (60 << 6) | 60, OK, 0);
    read_all(queue);
    fill(filler, 8);
    read_all(queue);
    enqueue(queue, 17'h13001, 3);
    read_all(queue);
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("link_latency=%d", link_latency));
    @(negedge clk);
    start_bank();
    case (test_name)
      "bank_time": run_time();
      "bank_fix": run_fix();
      default: fail({"unknown run ", test_name});
    endcase

    label = "end";
    drain();
    if (notices.size() != 0)
      fail($sformatf("%0d notices never came", notices.size()));
    for (int index = 0; index < QUEUES; index++) begin
      if (flagged[index])
        fail($sformatf("queue %0d still waits for a notice", index));
    end
    $display("NOTE run %s, %0d cycles, %0d ticks, %0d answers, %0d link writes, %0d link reads, %0d notices",
             test_name, cycle, ticks, checked[0], checked[1], checked[2], checked[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
