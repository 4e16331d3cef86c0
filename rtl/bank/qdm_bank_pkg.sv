package qdm_bank_pkg;

  import qdm_pkg::*;

  // descriptor as it moves through the pipeline
  // pending: head is waiting for a link-read response on entry
  // parked: codeword 0 and 1 live in that pending-head entry, not in the macro
  typedef struct packed {
    logic [CELL_WIDTH-1:0] head;
    logic [CELL_WIDTH-1:0] tail;
    logic [LENGTH_WIDTH-1:0] length;
    logic nonempty;
    logic paused;
    logic failed;
    logic [CREDIT_WIDTH-1:0] credit;
    logic [TIME_WIDTH-1:0] ts;
    logic [PROFILE_WIDTH-1:0] profile;
    logic pending;
    logic parked;
    logic [ENTRY_WIDTH-1:0] entry;
  } descriptor_t;

  // decoded operation, one flag per kind; a scrub is a live operation with no other flag
  typedef struct packed {
    logic live;
    logic enqueue;
    logic dequeue;
    logic read_queue;
    logic set_profile;
    logic reset_queue;
    logic inject;
    logic read_profile;
    logic write_rate;
    logic write_burst;
    logic config_error;
    logic notice;
    logic fix;
    logic fix_fail;
    logic [1:0] lane;
    logic [INDEX_WIDTH-1:0] index;
    logic [LENGTH_WIDTH-1:0] payload;
  } operation_t;

  // forwarding sources chosen at the read stage
  typedef struct packed {
    logic match_ahead1;
    logic match_ahead2;
    logic [3:0] select_history;
    logic [PENDING_ENTRIES-1:0] select_entry;
    logic select_macro;
    logic from_macro;
  } tags_t;

  // link-read arrivals and pending-head row writes seen by every descriptor register
  typedef struct packed {
    logic [LANES-1:0] arrive;
    logic [LANES*ENTRY_WIDTH-1:0] arrive_entry;
    logic [LANES*CELL_WIDTH-1:0] arrive_next;
    logic written;
    logic [ENTRY_WIDTH-1:0] written_entry;
  } event_t;

  function automatic descriptor_t resolve(input descriptor_t value, input event_t events);
    descriptor_t result;
    logic [LANES-1:0] arrived;
    logic [LANES*ENTRY_WIDTH-1:0] entries;
    logic [LANES*CELL_WIDTH-1:0] nexts;
    result = value;
    arrived = events.arrive;
    entries = events.arrive_entry;
    nexts = events.arrive_next;
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrived[lane] && value.pending && entries[lane*ENTRY_WIDTH +: ENTRY_WIDTH] == value.entry) begin
        result.head = nexts[lane*CELL_WIDTH +: CELL_WIDTH];
        result.pending = 1'b0;
      end
    end
    if (events.written && value.parked && events.written_entry == value.entry) begin
      result.parked = 1'b0;
    end
    return result;
  endfunction

  // refill over zero, one or two ticks
  function automatic logic [20:0] refill_ticks(input logic [RATE_WIDTH-1:0] rate, input logic [1:0] ticks);
    logic [8:0] scaled;
    logic [23:0] shifted;
    scaled = (ticks == 2'd2) ? {rate[7:0], 1'b0} : {1'b0, rate[7:0]};
    shifted = {15'd0, scaled} << rate[11:8];
    if (ticks == 2'd0) begin
      return 21'd0;
    end
    if (shifted[23:21] != 3'd0) begin
      return {21{1'b1}};
    end
    return shifted[20:0];
  endfunction

endpackage
