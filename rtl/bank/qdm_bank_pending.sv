module qdm_bank_pending
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANES-1:0] lrsp_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry,
  input  logic [LANES*CELL_WIDTH-1:0] lrsp_next,
  input  logic allocate,
  input  logic [PENDING_ENTRIES-1:0] select_entry,
  input  logic refill_live,
  input  logic [1:0] refill_macro,
  input  logic execute_live,
  input  logic [INDEX_WIDTH-1:0] execute_index,
  input  descriptor_t execute_descriptor,
  input  logic execute_allocate,
  input  logic execute_supersede,
  input  logic [ENTRY_WIDTH-1:0] execute_old_entry,
  output event_t events,
  output logic [PENDING_ENTRIES-1:0] entry_busy,
  output logic [ENTRY_WIDTH-1:0] entry_next,
  output logic [PENDING_ENTRIES-1:0] entry_visible,
  output logic [PENDING_ENTRIES*INDEX_WIDTH-1:0] entry_index,
  output descriptor_t entry_descriptor,
  output logic rowwrite_waiting,
  output logic rowwrite_valid,
  output logic [INDEX_WIDTH-1:0] rowwrite_index
);

  // link-read response register
  logic [LANES-1:0] arrive;
  logic [LANES*ENTRY_WIDTH-1:0] arrive_entry;
  logic [LANES*CELL_WIDTH-1:0] arrive_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= '0;
    end else begin
      arrive <= lrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_entry <= lrsp_entry;
    arrive_next <= lrsp_next;
  end

  logic write_back;

  // entry state
  logic [PENDING_ENTRIES-1:0] busy;
  logic [PENDING_ENTRIES-1:0] visible;
  logic [PENDING_ENTRIES-1:0] waiting;
  logic [PENDING_ENTRIES-1:0] retiring;
  // an entry leaves the tag compare when its row is written or a newer entry takes the queue;
  // it can be allocated again one edge later, and its new contents land one edge after that,
  // when every operation that matched it before has taken its copy
  logic [INDEX_WIDTH-1:0] index [PENDING_ENTRIES];
  descriptor_t [PENDING_ENTRIES-1:0] content;
  logic [PENDING_ENTRIES-1:0] content_pending;

  // row write in two steps: choose an entry whose macro write port is free two edges later
  // and copy it through the correct-stage read port in a cycle no operation uses that port,
  // then encode and write; a write-back into the entry on the copy edge is forwarded into the
  // copy
  logic [PENDING_ENTRIES-1:0] go_select;
  logic go_valid;
  logic [ENTRY_WIDTH-1:0] go_entry;
  logic [3:0] port_busy;
  logic [PENDING_ENTRIES-1:0] ready_to_write;
  logic [PENDING_ENTRIES-1:0] eligible;
  logic [PENDING_ENTRIES-1:0] eligible_first;
  logic [PENDING_ENTRIES-1:0] turn;
  logic [PENDING_ENTRIES-1:0] eligible_late;
  logic [PENDING_ENTRIES-1:0] eligible_early;
  logic fire;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      port_busy[macro] = refill_live && refill_macro == 2'(macro);
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      ready_to_write[entry] = visible[entry] && !content_pending[entry];
      eligible[entry] = ready_to_write[entry] && !port_busy[index[entry][8:7]] && !(go_valid && go_select[entry]);
    end
    if (select_entry != '0) begin
      eligible = '0;
    end
    // round robin from the entry after the last one chosen, because new entries take the
    // lowest free numbers and would otherwise keep the older ones waiting
    eligible_late = eligible & ~(turn - 1'b1);
    eligible_early = eligible & (turn - 1'b1);
    if (eligible_late != '0) begin
      eligible_first = eligible_late & (~eligible_late + 1'b1);
    end else begin
      eligible_first = eligible_early & (~eligible_early + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_valid <= 1'b0;
      turn <= PENDING_ENTRIES'(1);
    end else begin
      go_valid <= eligible != '0;
      if (eligible != '0) begin
        turn <= {eligible_first[PENDING_ENTRIES-2:0], eligible_first[PENDING_ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    go_select <= eligible_first;
  end

  assign fire = go_valid && (visible & go_select) != '0;
  assign rowwrite_waiting = ready_to_write != '0;
  assign rowwrite_valid = fire;

  always_comb begin
    go_entry = '0;
    rowwrite_index = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (go_select[entry]) begin
        go_entry = go_entry | ENTRY_WIDTH'(entry);
        rowwrite_index = rowwrite_index | index[entry];
      end
    end
  end

  always_comb begin
    events.arrive = arrive;
    events.arrive_entry = arrive_entry;
    events.arrive_next = arrive_next;
    events.written = fire;
    events.written_entry = go_entry;
  end

  assign entry_busy = busy;

  // allocation candidate
  always_comb begin
    entry_next = '0;
    for (int entry = PENDING_ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        entry_next = ENTRY_WIDTH'(entry);
      end
    end
  end

  // read port for the correct stage, lent to the row write when no operation selects an entry
  logic [PENDING_ENTRIES-1:0] port_select;
  logic port_forward;

  assign port_select = select_entry | eligible_first;
  assign port_forward = write_back && port_select[execute_descriptor.entry];

  always_comb begin
    entry_descriptor = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (port_select[entry]) begin
        entry_descriptor = entry_descriptor | content[entry];
        entry_descriptor.parked = entry_descriptor.parked | visible[entry];
        entry_descriptor.entry = entry_descriptor.entry | ENTRY_WIDTH'(entry);
      end
    end
    if (port_forward) begin
      entry_descriptor = execute_descriptor;
    end
  end

  always_comb begin
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      entry_visible[entry] = visible[entry];
      entry_index[entry*INDEX_WIDTH +: INDEX_WIDTH] = index[entry];
    end
  end

  // updates
  // parked and entry are implied by the entry itself
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t written_back;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_back = execute_live && execute_descriptor.parked;

  assign written_back = resolve(execute_descriptor, events);

  for (genvar entry = 0; entry < PENDING_ENTRIES; entry++) begin : g_entry
    logic allocated_here;
    logic written_here;
    logic retired_here;
    logic fired_here;
    logic arrived_here;
    logic [CELL_WIDTH-1:0] arrived_next;
    logic freed_here;

    assign allocated_here = allocate && entry_next == ENTRY_WIDTH'(entry);
    assign written_here = write_back && execute_descriptor.entry == ENTRY_WIDTH'(entry);
    assign retired_here = execute_supersede && execute_old_entry == ENTRY_WIDTH'(entry);
    assign fired_here = fire && go_select[entry];
    assign freed_here = retiring[entry] && !waiting[entry];

    always_comb begin
      arrived_here = 1'b0;
      arrived_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrive[lane] && arrive_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] == ENTRY_WIDTH'(entry)) begin
          arrived_here = 1'b1;
          arrived_next = arrive_next[lane*CELL_WIDTH +: CELL_WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry] <= 1'b0;
        visible[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        retiring[entry] <= 1'b0;
      end else begin
        if (allocated_here) begin
          busy[entry] <= 1'b1;
          waiting[entry] <= 1'b1;
        end else begin
          if (arrived_here) begin
            waiting[entry] <= 1'b0;
          end
          if (freed_here) begin
            busy[entry] <= 1'b0;
          end
        end
        if (written_here && execute_allocate) begin
          visible[entry] <= 1'b1;
          retiring[entry] <= 1'b0;
        end else if (fired_here || retired_here) begin
          visible[entry] <= 1'b0;
          retiring[entry] <= 1'b1;
        end else begin
          if (freed_here) begin
            retiring[entry] <= 1'b0;
          end
        end
      end
    end

    // each entry is clocked only when it is written, to avoid a hold mux on every bit
    logic [CELL_WIDTH-1:0] head;
    logic head_pending;
    logic record_enable;
    logic head_enable;
    logic record_clock;
    logic head_clock;

    assign record_enable = written_here;
    assign head_enable = written_here || (arrived_here && head_pending);

    qdm_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_enable),
      .test_enable(scan_en),
      .gated_clk(record_clock)
    );

    qdm_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_enable),
      .test_enable(scan_en),
      .gated_clk(head_clock)
    );

    // a write-back of the same queue carries the same index
    logic [CELL_WIDTH-1:0] tail;
    logic [LENGTH_WIDTH-1:0] length;
    logic [2:0] flags;
    logic [CREDIT_WIDTH-1:0] credit;
    logic [TIME_WIDTH-1:0] ts;
    logic [PROFILE_WIDTH-1:0] profile;
    logic [INDEX_WIDTH-1:0] record_index;

    always_ff @(posedge record_clock) begin
      tail <= written_back.tail;
      length <= written_back.length;
      flags <= {written_back.nonempty, written_back.paused, written_back.failed};
      credit <= written_back.credit;
      ts <= written_back.ts;
      profile <= written_back.profile;
      record_index <= execute_index;
    end

    always_ff @(posedge head_clock) begin
      head <= written_here ? written_back.head : arrived_next;
      head_pending <= written_here && written_back.pending;
    end

    assign content[entry] = {head, tail, length, flags, credit, ts, profile, head_pending, 1'b0,
                             ENTRY_WIDTH'(0)};
    assign content_pending[entry] = head_pending;
    assign index[entry] = record_index;
  end

endmodule
