`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 4;
  localparam int QID_WIDTH = 12;
  localparam int CELL_WIDTH = 17;
  localparam int LENGTH_WIDTH = 18;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 2;
  localparam int READY_LIMIT = 1000;
  localparam int RUN_CYCLES = 400;
  localparam int ANSWER_LIMIT = 40;
  localparam int LINK_LATENCY = 2;
  localparam int BITS_SHOWN = 8;

  // output numbers for the report
  localparam int OUTPUTS = 14;
  localparam int ENQ_READY = 0;
  localparam int DEQ_READY = 1;
  localparam int RSP_VALID = 2;
  localparam int RSP_CFG = 3;
  localparam int LWR_VALID = 4;
  localparam int LRD_REQ_VALID = 5;
  localparam int CADJ_VALID = 6;
  localparam int RSP_CELL = 7;
  localparam int RSP_STATUS = 8;
  localparam int LWR_ADDR = 9;
  localparam int LWR_NEXT = 10;
  localparam int LRD_REQ_ADDR = 11;
  localparam int CADJ_QID = 12;
  localparam int CADJ_DELTA = 13;

  logic clk = 1'b0;
  logic ts_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;

  logic [LANES-1:0] enq_valid = '0;
  logic [LANES*QID_WIDTH-1:0] enq_qid = '0;
  logic [LANES*CELL_WIDTH-1:0] enq_cell = '0;
  logic enq_cfg = 1'b0;
  logic [LANES-1:0] deq_valid = '0;
  logic [LANES*QID_WIDTH-1:0] deq_qid = '0;
  logic [LANES:0] lrd_rsp_valid = '0;
  logic [(LANES+1)*CELL_WIDTH-1:0] lrd_rsp_next = '0;

  wire [LANES-1:0] enq_ready;
  wire [LANES-1:0] deq_ready;
  wire [LANES-1:0] rsp_valid;
  wire [LANES*CELL_WIDTH-1:0] rsp_cell;
  wire [LANES*4-1:0] rsp_status;
  wire rsp_cfg;
  wire [LANES-1:0] lwr_valid;
  wire [LANES*CELL_WIDTH-1:0] lwr_addr;
  wire [LANES*CELL_WIDTH-1:0] lwr_next;
  wire [LANES:0] lrd_req_valid;
  wire [(LANES+1)*CELL_WIDTH-1:0] lrd_req_addr;
  wire cadj_valid;
  wire [QID_WIDTH-1:0] cadj_qid;
  wire [LENGTH_WIDTH:0] cadj_delta;
  wire [16:0] scan_out;

  qdm_top dut (
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_qid       (enq_qid),
    .enq_cell      (enq_cell),
    .enq_cfg       (enq_cfg),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_qid       (deq_qid),
    .rsp_valid     (rsp_valid),
    .rsp_cell      (rsp_cell),
    .rsp_status    (rsp_status),
    .rsp_cfg       (rsp_cfg),
    .lwr_valid     (lwr_valid),
    .lwr_addr      (lwr_addr),
    .lwr_next      (lwr_next),
    .lrd_req_valid (lrd_req_valid),
    .lrd_req_addr  (lrd_req_addr),
    .lrd_rsp_valid (lrd_rsp_valid),
    .lrd_rsp_next  (lrd_rsp_next),
    .cadj_valid    (cadj_valid),
    .cadj_qid      (cadj_qid),
    .cadj_delta    (cadj_delta),
    .clk           (clk),
    .ts_clk        (ts_clk),
    .rst_n         (rst_n),
    .ts_rst_n      (ts_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #0.588 clk = ~clk;
  always #1.6 ts_clk = ~ts_clk;

  // cycles counted from the release of both resets
  logic released = 1'b0;
  int cycle = 0;

  always @(posedge clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  // unknown bits on the outputs
  string output_name [OUTPUTS];
  int first_cycle [OUTPUTS];
  int bad_cycles [OUTPUTS];
  int last_counted [OUTPUTS];
  int findings;

  initial begin
    output_name[ENQ_READY] = "enq_ready";
    output_name[DEQ_READY] = "deq_ready";
    output_name[RSP_VALID] = "rsp_valid";
    output_name[RSP_CFG] = "rsp_cfg";
    output_name[LWR_VALID] = "lwr_valid";
    output_name[LRD_REQ_VALID] = "lrd_req_valid";
    output_name[CADJ_VALID] = "cadj_valid";
    output_name[RSP_CELL] = "rsp_cell";
    output_name[RSP_STATUS] = "rsp_status";
    output_name[LWR_ADDR] = "lwr_addr";
    output_name[LWR_NEXT] = "lwr_next";
    output_name[LRD_REQ_ADDR] = "lrd_req_addr";
    output_name[CADJ_QID] = "cadj_qid";
    output_name[CADJ_DELTA] = "cadj_delta";
    for (int i = 0; i < OUTPUTS; i++) begin
      first_cycle[i] = -1;
      bad_cycles[i] = 0;
      last_counted[i] = -1;
    end
    findings = 0;
  end

  // the bits of one cycle are listed only for the first cycle in which an output is unknown
  task automatic check(input int id, input logic [127:0] value, input int width, input int offset);
    int shown;
    shown = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx || value[i] === 1'bz) begin
        findings++;
        if (first_cycle[id] < 0 || first_cycle[id] == cycle) begin
          first_cycle[id] = cycle;
          if (shown < BITS_SHOWN) begin
            $display("xcheck: %s[%0d] is %b in cycle %0d", output_name[id], offset + i, value[i], cycle);
          end
          shown++;
        end
        if (last_counted[id] != cycle) begin
          last_counted[id] = cycle;
          bad_cycles[id]++;
        end
      end
    end
    if (shown > BITS_SHOWN) begin
      $display("xcheck: %0d more unknown bits of %s in cycle %0d", shown - BITS_SHOWN, output_name[id], cycle);
    end
  endtask

  // outputs are registered, so they are sampled in the middle of the cycle
  always @(negedge clk) begin
    if (released && cycle >= SETTLE_CYCLES) begin
      check(ENQ_READY, enq_ready, LANES, 0);
      check(DEQ_READY, deq_ready, LANES, 0);
      check(RSP_VALID, rsp_valid, LANES, 0);
      check(RSP_CFG, rsp_cfg, 1, 0);
      check(LWR_VALID, lwr_valid, LANES, 0);
      check(LRD_REQ_VALID, lrd_req_valid, LANES + 1, 0);
      check(CADJ_VALID, cadj_valid, 1, 0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (rsp_valid[lane] === 1'b1) begin
          check(RSP_CELL, rsp_cell[lane*CELL_WIDTH +: CELL_WIDTH], CELL_WIDTH, lane * CELL_WIDTH);
          check(RSP_STATUS, rsp_status[lane*4 +: 4], 4, lane * 4);
        end
        if (lwr_valid[lane] === 1'b1) begin
          check(LWR_ADDR, lwr_addr[lane*CELL_WIDTH +: CELL_WIDTH], CELL_WIDTH, lane * CELL_WIDTH);
          check(LWR_NEXT, lwr_next[lane*CELL_WIDTH +: CELL_WIDTH], CELL_WIDTH, lane * CELL_WIDTH);
        end
      end
      for (int lane = 0; lane <= LANES; lane++) begin
        if (lrd_req_valid[lane] === 1'b1) begin
          check(LRD_REQ_ADDR, lrd_req_addr[lane*CELL_WIDTH +: CELL_WIDTH], CELL_WIDTH, lane * CELL_WIDTH);
        end
      end
      if (cadj_valid === 1'b1) begin
        check(CADJ_QID, cadj_qid, QID_WIDTH, 0);
        check(CADJ_DELTA, cadj_delta, LENGTH_WIDTH + 1, 0);
      end
    end
  end

  // link memory of the buffer manager, kept from the link writes
  logic [CELL_WIDTH-1:0] link_next [1 << CELL_WIDTH];
  logic request_valid [LINK_LATENCY][LANES+1];
  logic [CELL_WIDTH-1:0] request_addr [LINK_LATENCY][LANES+1];

  // addresses are copied before $isunknown, which Icarus 13 gets wrong on a part-select with a variable base
  logic [CELL_WIDTH-1:0] address;

  initial begin
    for (int i = 0; i < (1 << CELL_WIDTH); i++) begin
      link_next[i] = '0;
    end
    for (int i = 0; i < LINK_LATENCY; i++) begin
      for (int lane = 0; lane <= LANES; lane++) begin
        request_valid[i][lane] = 1'b0;
        request_addr[i][lane] = '0;
      end
    end
  end

  // link reads are answered LINK_LATENCY cycles later, in order, and an unknown address reads as 0
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      address = lwr_addr[lane*CELL_WIDTH +: CELL_WIDTH];
      if (lwr_valid[lane] === 1'b1 && !$isunknown(address)) begin
        link_next[address] = lwr_next[lane*CELL_WIDTH +: CELL_WIDTH];
      end
    end

    for (int lane = 0; lane <= LANES; lane++) begin
      lrd_rsp_valid[lane] = request_valid[LINK_LATENCY-1][lane];
      lrd_rsp_next[lane*CELL_WIDTH +: CELL_WIDTH] = link_next[request_addr[LINK_LATENCY-1][lane]];
      for (int i = LINK_LATENCY - 1; i > 0; i--) begin
        request_valid[i][lane] = request_valid[i-1][lane];
        request_addr[i][lane] = request_addr[i-1][lane];
      end
      address = lrd_req_addr[lane*CELL_WIDTH +: CELL_WIDTH];
      request_valid[0][lane] = lrd_req_valid[lane] === 1'b1;
      if (lrd_req_valid[lane] === 1'b1 && !$isunknown(address)) begin
        request_addr[0][lane] = address;
      end else begin
        request_addr[0][lane] = '0;
      end
    end
  end

  // traffic, with every input changed at the falling edge
  int enqueues = 0;
  int dequeues = 0;
  int configurations = 0;
  int unanswered = 0;
  logic traffic_start = 1'b0;
  logic traffic_done = 1'b0;

  task automatic enqueue(input int lane, input logic [QID_WIDTH-1:0] qid, input logic [CELL_WIDTH-1:0] pointer, input logic cfg);
    @(negedge clk);
    enq_valid[lane] = 1'b1;
    enq_qid[lane*QID_WIDTH +: QID_WIDTH] = qid;
    enq_cell[lane*CELL_WIDTH +: CELL_WIDTH] = pointer;
    if (lane == 0) begin
      enq_cfg = cfg;
    end
    while (enq_ready[lane] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    enq_valid[lane] = 1'b0;
    if (lane == 0) begin
      enq_cfg = 1'b0;
    end
    if (cfg) begin
      configurations++;
    end else begin
      enqueues++;
    end
  endtask

  // a dequeue waits for its answer before the next one on its lane, as the scheduler does
  task automatic dequeue(input int lane, input logic [QID_WIDTH-1:0] qid);
    int waited;
    @(negedge clk);
    deq_valid[lane] = 1'b1;
    deq_qid[lane*QID_WIDTH +: QID_WIDTH] = qid;
    while (deq_ready[lane] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    deq_valid[lane] = 1'b0;
    dequeues++;
    waited = 0;
    while (!(rsp_valid[lane] === 1'b1 && !(lane == 0 && rsp_cfg === 1'b1)) && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == ANSWER_LIMIT) begin
      $display("xcheck: no answer on response lane %0d to the dequeue of queue %h", lane, qid);
      unanswered++;
    end
  endtask

  // queue IDs are {index, bank} and a configuration cell is {opcode, data}
  localparam logic [QID_WIDTH-1:0] QUEUE_A = {9'd2, 3'd1};
  localparam logic [QID_WIDTH-1:0] QUEUE_B = {9'd5, 3'd3};
  localparam logic [QID_WIDTH-1:0] QUEUE_C = {9'd62, 3'd4};
  localparam logic [QID_WIDTH-1:0] QUEUE_D = {9'd511, 3'd7};
  localparam logic [QID_WIDTH-1:0] QUEUE_UNUSED = {9'd256, 3'd0};
  localparam logic [CELL_WIDTH-1:0] READ_LENGTH = {4'd0, 13'd2};

  initial begin
    wait (traffic_start);

    fork
      begin
        for (int i = 0; i < 4; i++) begin
          enqueue(0, QUEUE_A, CELL_WIDTH'(17'h00100 + i), 1'b0);
        end
      end
      begin
        enqueue(1, QUEUE_B, 17'h00200, 1'b0);
        enqueue(1, QUEUE_B, 17'h00201, 1'b0);
      end
      enqueue(2, QUEUE_C, 17'h00300, 1'b0);
      enqueue(3, QUEUE_D, 17'h1ffff, 1'b0);
    join

    fork
      enqueue(0, QUEUE_A, READ_LENGTH, 1'b1);
      begin
        for (int i = 0; i < 5; i++) begin
          dequeue(0, QUEUE_A);
        end
      end
      begin
        dequeue(1, QUEUE_B);
        dequeue(1, QUEUE_B);
      end
      dequeue(2, QUEUE_UNUSED);
      dequeue(3, QUEUE_D);
    join

    traffic_done = 1'b1;
  end

  task automatic report_unknown();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_cycle[i] >= 0) begin
        $display("xcheck: %s unknown in %0d cycles, first in cycle %0d", output_name[i], bad_cycles[i], first_cycle[i]);
      end
    end
    if (findings > 0) begin
      $display("xcheck: FAIL, %0d unknown bit samples on the outputs in cycles %0d to %0d", findings, SETTLE_CYCLES, cycle);
    end
  endtask

  // reset, initialisation, traffic
  int ready_cycle;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    ts_rst_n = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;

    while (!(enq_ready === 4'hf && deq_ready === 4'hf) && cycle < READY_LIMIT) begin
      @(negedge clk);
    end
    if (cycle >= READY_LIMIT) begin
      report_unknown();
      $display("xcheck: FAIL, ports not ready %0d cycles after reset (enq_ready %b, deq_ready %b)", READY_LIMIT, enq_ready, deq_ready);
      $fatal(1);
    end
    ready_cycle = cycle;

    traffic_start = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    if (findings > 0) begin
      report_unknown();
      $fatal(1);
    end
    if (!traffic_done || unanswered > 0) begin
      $display("xcheck: FAIL, traffic incomplete after %0d cycles (%0d enqueues, %0d dequeues, %0d unanswered)", RUN_CYCLES, enqueues, dequeues, unanswered);
      $fatal(1);
    end
    $display("xcheck: PASS, no unknown output bit in cycles %0d to %0d (ready in cycle %0d, %0d enqueues, %0d dequeues, %0d configuration beat)",
             SETTLE_CYCLES, cycle, ready_cycle, enqueues, dequeues, configurations);
    $finish;
  end

endmodule
