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
  input  logic refill_dequeue,
  input  logic [INDEX_WIDTH-1:0] refill_index,
  input  logic refill_match_ahead1,
  input  logic refill_parked,
  input  logic [ENTRY_WIDTH-1:0] refill_entry,
  input  logic execute_live,
  input  logic [INDEX_WIDTH-1:0] execute_index,
  input  descriptor_t execute_descriptor,
  input  logic execute_allocate,
  input  logic execute_supersede,
  input  logic [ENTRY_WIDTH-1:0] execute_old_entry,
  input  logic flush_take,
  output event_t events,
  output logic [PENDING_ENTRIES-1:0] entry_busy,
  output logic [ENTRY_WIDTH-1:0] entry_next,
  output logic [PENDING_ENTRIES-1:0] entry_visible,
  output logic [PENDING_ENTRIES*INDEX_WIDTH-1:0] entry_index,
  output descriptor_t entry_descriptor,
  output logic flush_waiting,
  output logic [INDEX_WIDTH-1:0] flush_index,
  output logic rowwrite_valid,
  output logic [INDEX_WIDTH-1:0] rowwrite_index,
  output logic [DATA_BITS-1:0] rowwrite_data0,
  output logic [DATA_BITS-1:0] rowwrite_data1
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
  logic row_written;
  logic [ENTRY_WIDTH-1:0] row_written_entry;
  logic go_valid;
  logic [PENDING_ENTRIES-1:0] go_select;
  logic [ENTRY_WIDTH-1:0] go_entry;
  logic [INDEX_WIDTH-1:0] go_index;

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

  // row write of a resolved entry
  // An operation whose queue is parked in a resolved entry writes the row itself from the
  // execute register, so the entry counts as written on the edge that loads that register.
  // Otherwise the entry is copied through a read port of its own into the copy register and
  // written on the next edge, unless the execute register then writes the same macro or holds
  // an operation of the same queue. The copy skips entries of the queue and of the macro that
  // the refill-stage operation will write, taking a dequeue there as one that parks. A
  // write-back into the entry on the copy edge is forwarded into the copy.
  logic [PENDING_ENTRIES-1:0] ready_to_write;
  logic [PENDING_ENTRIES-1:0] collides;
  logic [PENDING_ENTRIES-1:0] eligible;
  logic [PENDING_ENTRIES-1:0] eligible_first;
  logic [PENDING_ENTRIES-1:0] eligible_late;
  logic [PENDING_ENTRIES-1:0] eligible_early;
  logic [PENDING_ENTRIES-1:0] late;
  logic [PENDING_ENTRIES-1:0] late_next;
  logic [PENDING_ENTRIES-1:0] copy_select;
  logic [ENTRY_WIDTH-1:0] first_entry;
  logic [INDEX_WIDTH-1:0] first_index;

  always_comb begin
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      ready_to_write[entry] = visible[entry] && !content_pending[entry];
      collides[entry] = refill_live && (index[entry] == refill_index
                                        || (!refill_dequeue && index[entry][8:7] == refill_index[8:7]));
      eligible[entry] = ready_to_write[entry] && !(go_valid && go_select[entry]) && !collides[entry];
    end
    // round robin from the entry after the last one chosen, because new entries take the
    // lowest free numbers and would otherwise keep the older ones waiting
    eligible_late = eligible & late;
    eligible_early = eligible & ~late;
    if (eligible_late != '0) begin
      eligible_first = eligible_late & (~eligible_late + 1'b1);
    end else begin
      eligible_first = eligible_early & (~eligible_early + 1'b1);
    end
    first_entry = '0;
    first_index = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (eligible_first[entry]) begin
        first_entry = first_entry | ENTRY_WIDTH'(entry);
        first_index = first_index | index[entry];
      end
    end
  end

  assign copy_select = eligible_first;

  // entries after the one chosen, kept as a mask to keep the subtraction off the port select
  logic chosen_below;

  always_comb begin
    chosen_below = 1'b0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      late_next[entry] = chosen_below || copy_select[PENDING_ENTRIES-1];
      chosen_below = chosen_below || copy_select[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_valid <= 1'b0;
      late <= '1;
    end else begin
      go_valid <= copy_select != '0;
      if (copy_select != '0) begin
        late <= late_next;
      end
    end
  end

  // copy read port
  logic copy_forward;
  descriptor_t copy_content;
  // pending, parked and entry are not written to the row
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t go_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */

  assign copy_forward = write_back && copy_select[execute_descriptor.entry];

  always_comb begin
    copy_content = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (copy_select[entry]) begin
        copy_content = copy_content | content[entry];
      end
    end
    if (copy_forward) begin
      copy_content = execute_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    go_select <= copy_select;
    go_entry <= first_entry;
    go_index <= first_index;
    go_descriptor <= resolve(copy_content, events);
  end

  // row written by the refill-stage operation, from the descriptor it takes into execute;
  // both candidates are found before the select to keep the forward select late
  logic own_from_refill;
  logic own_from_execute;
  logic own_write;
  logic [ENTRY_WIDTH-1:0] own_entry;

  assign own_from_refill = refill_parked && ready_to_write[refill_entry];
  assign own_from_execute = execute_descriptor.parked && ready_to_write[execute_descriptor.entry];
  assign own_write = refill_live && (refill_match_ahead1 ? own_from_execute : own_from_refill);
  assign own_entry = refill_match_ahead1 ? execute_descriptor.entry : refill_entry;

  // copy written, checked against the execute register
  // When the refill-stage operation takes the row-written event on the same edge, the copy is
  // still written to the macro but its entry stays in the table and is written again later.
  // This keeps the event out of the macro's write enable.
  logic go_blocked;
  logic copy_write;

  assign go_blocked = execute_live && (execute_index == go_index
                                       || (!execute_descriptor.parked && execute_index[8:7] == go_index[8:7]));
  assign copy_write = go_valid && (visible & go_select) != '0 && !go_blocked;

  assign row_written = own_write || copy_write;
  assign row_written_entry = own_write ? own_entry : go_entry;
  assign rowwrite_valid = copy_write;
  assign rowwrite_index = go_index;

  // codewords of the copy
  logic [6:0] copy_check;

  qdm_pointer_check_encode u_copy_check (
    .head(go_descriptor.head),
    .tail(go_descriptor.tail),
    .nonempty(go_descriptor.nonempty),
    .check(copy_check)
  );

  assign rowwrite_data0 = {copy_check[1:0], go_descriptor.failed, go_descriptor.paused, go_descriptor.nonempty,
                           go_descriptor.length, go_descriptor.tail, go_descriptor.head};
  assign rowwrite_data1 = {copy_check[6:2], go_descriptor.profile, go_descriptor.ts, go_descriptor.credit};

  // entry offered for the input's flush scrub
  // The scan moves to the next resolved entry in the cycle its entry is taken, because that entry
  // stays resolved until its flush reaches the refill stage and would otherwise be flushed again
  // in every free slot until then. The offer drops for one cycle when the scan moves for any
  // other reason, so that the input's wait count starts again with the entry now offered.
  logic [ENTRY_WIDTH-1:0] target;
  logic [ENTRY_WIDTH-1:0] target_next;
  logic [PENDING_ENTRIES-1:0] offer;
  logic [PENDING_ENTRIES-1:0] offer_late;
  logic [PENDING_ENTRIES-1:0] offer_first;

  always_comb begin
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      offer[entry] = ready_to_write[entry] && !(flush_take && ENTRY_WIDTH'(entry) == target);
      offer_late[entry] = offer[entry] && ENTRY_WIDTH'(entry) >= target;
    end
    if (offer_late != '0) begin
      offer_first = offer_late & (~offer_late + 1'b1);
    end else begin
      offer_first = offer & (~offer + 1'b1);
    end
    target_next = target;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (offer_first[entry]) begin
        target_next = ENTRY_WIDTH'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      flush_waiting <= 1'b0;
    end else begin
      target <= target_next;
      flush_waiting <= ready_to_write[target_next] && (flush_take || target_next == target);
    end
  end

  always_ff @(posedge clk) begin
    flush_index <= index[target_next];
  end

  always_comb begin
    events.arrive = arrive;
    events.arrive_entry = arrive_entry;
    events.arrive_next = arrive_next;
    events.written = row_written;
    events.written_entry = row_written_entry;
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

  // read port for the correct stage
  logic port_forward;

  assign port_forward = write_back && select_entry[execute_descriptor.entry];

  always_comb begin
    entry_descriptor = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (select_entry[entry]) begin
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
    logic marked_here;
    logic arrived_here;
    logic [CELL_WIDTH-1:0] arrived_next;
    logic freed_here;

    assign allocated_here = allocate && entry_next == ENTRY_WIDTH'(entry);
    assign written_here = write_back && execute_descriptor.entry == ENTRY_WIDTH'(entry);
    assign retired_here = execute_supersede && execute_old_entry == ENTRY_WIDTH'(entry);
    assign marked_here = row_written && row_written_entry == ENTRY_WIDTH'(entry);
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
        end else if (marked_here || retired_here) begin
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
