module qdm_bank_prepare
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
#(
  parameter int PROFILES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  operation_t correct_operation,
  input  tags_t correct_tags,
  input  logic [DATA_BITS-1:0] correct_data0,
  input  logic [DATA_BITS-1:0] correct_data1,
  input  logic correct_lost0,
  input  logic correct_lost1,
  input  descriptor_t correct_entry,
  input  descriptor_t execute_descriptor,
  input  descriptor_t history1_descriptor,
  input  descriptor_t history2_descriptor,
  input  descriptor_t history3_descriptor,
  input  logic refill_repair,
  input  logic [PENDING_ENTRIES-1:0] entry_busy,
  input  logic profile_write,
  input  logic profile_write_burst,
  input  logic [PROFILE_WIDTH-1:0] profile_write_index,
  input  logic [RATE_WIDTH-1:0] profile_write_data,
  input  event_t events,
  input  logic [TIME_WIDTH-1:0] now,
  output operation_t prepare_operation,
  output logic prepare_match_ahead1,
  output logic prepare_match_ahead2,
  output descriptor_t prepare_descriptor,
  output logic [RATE_WIDTH-1:0] prepare_rate,
  output logic [BURST_WIDTH-1:0] prepare_burst,
  output logic [TIME_WIDTH-1:0] prepare_elapsed,
  output logic [TIME_WIDTH-1:0] prepare_now,
  output logic prepare_waiting,
  output logic prepare_refills,
  output logic prepare_repair,
  output logic prepare_notice
);

  // descriptor as read from the macro
  descriptor_t stored;

  always_comb begin
    stored = '0;
    stored.head = correct_data0[16:0];
    stored.tail = correct_data0[33:17];
    stored.length = correct_data0[51:34];
    stored.nonempty = correct_data0[52];
    stored.paused = correct_data0[53];
    stored.failed = correct_data0[54];
    stored.credit = correct_data1[21:0];
    stored.ts = correct_data1[45:22];
    stored.profile = correct_data1[51:46];
  end

  // pointer check after a lost codeword 0
  logic [CELL_WIDTH-1:0] head_fixed;
  logic [CELL_WIDTH-1:0] tail_fixed;
  logic nonempty_fixed;
  logic pointer_corrected;
  logic pointer_lost;

  qdm_pointer_check_decode u_pointer_check (
    .head(stored.head),
    .tail(stored.tail),
    .nonempty(stored.nonempty),
    .check({correct_data1[56:52], correct_data0[56:55]}),
    .head_fixed(head_fixed),
    .tail_fixed(tail_fixed),
    .nonempty_fixed(nonempty_fixed),
    .corrected(pointer_corrected),
    .uncorrectable(pointer_lost)
  );

  // only the operation that read the macro acts on its errors
  logic act0;
  logic act1;
  logic bad;

  assign act0 = correct_tags.from_macro && correct_lost0;
  assign act1 = correct_tags.from_macro && correct_lost1;
  assign bad = pointer_lost || correct_lost1;

  descriptor_t repaired;

  // untrusted pointers drop the list at once and mark the queue failed, keeping the length
  // for the notice
  always_comb begin
    repaired = stored;
    if (act0) begin
      repaired.paused = 1'b1;
      if (bad) begin
        repaired.failed = 1'b1;
        repaired.nonempty = 1'b0;
        repaired.head = '0;
        repaired.tail = '0;
      end else if (pointer_corrected) begin
        repaired.head = head_fixed;
        repaired.tail = tail_fixed;
        repaired.nonempty = nonempty_fixed;
      end
    end
    if (act1) begin
      repaired.profile = PROFILE_LOST;
      repaired.credit = '0;
      repaired.ts = now;
    end
  end

  // merge of results three to six ahead, the pending-head entry or the macro
  descriptor_t selected;
  descriptor_t merged;

  always_comb begin
    selected = ({$bits(descriptor_t){correct_tags.select_history[0]}} & execute_descriptor)
             | ({$bits(descriptor_t){correct_tags.select_history[1]}} & history1_descriptor)
             | ({$bits(descriptor_t){correct_tags.select_history[2]}} & history2_descriptor)
             | ({$bits(descriptor_t){correct_tags.select_history[3]}} & history3_descriptor)
             | ({$bits(descriptor_t){correct_tags.select_entry != '0}} & correct_entry)
             | ({$bits(descriptor_t){correct_tags.select_macro}} & repaired);
    merged = resolve(selected, events);
  end

  // rate and burst of the profile before the operations one and two ahead, except that a lost
  // codeword 1 there leaves no profile to refill with
  logic repaired_ahead;
  logic [PROFILE_WIDTH-1:0] profile_before;

  assign repaired_ahead = (correct_tags.match_ahead1 && prepare_repair) || (correct_tags.match_ahead2 && refill_repair);
  assign profile_before = repaired_ahead ? PROFILE_LOST : merged.profile;

  // profile table
  logic [PROFILE_WIDTH-1:0] table_index;
  logic [RATE_WIDTH-1:0] rate;
  logic [BURST_WIDTH-1:0] burst;

  assign table_index = correct_operation.read_profile ? correct_operation.index[5:0] : profile_before;

  qdm_profile_table #(
    .PROFILES(PROFILES)
  ) u_profile_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(profile_write),
    .write_burst(profile_write_burst),
    .write_index(profile_write_index),
    .write_data(profile_write_data),
    .read_index(table_index),
    .rate(rate),
    .burst(burst)
  );

  // elapsed time from the stored timestamp
  logic [TIME_WIDTH-1:0] elapsed;

  assign elapsed = now - merged.ts;

  // the head waits for its successor, or fewer than three entries are free, which covers the two
  // operations ahead and this one
  logic [PENDING_ENTRIES-1:0] free;
  logic [1:0] free_count;

  assign free = ~entry_busy;

  always_comb begin
    free_count = 2'd0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (free[entry] && free_count != 2'd3) begin
        free_count = free_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_operation <= '0;
    end else begin
      prepare_operation <= correct_operation;
    end
  end

  always_ff @(posedge clk) begin
    prepare_match_ahead1 <= correct_tags.match_ahead1;
    prepare_match_ahead2 <= correct_tags.match_ahead2;
    prepare_descriptor <= merged;
    prepare_rate <= rate;
    prepare_burst <= burst;
    prepare_elapsed <= elapsed;
    prepare_now <= now;
    prepare_waiting <= merged.pending || free_count != 2'd3;
    prepare_refills <= correct_operation.live && !correct_operation.read_queue && !correct_operation.inject;
    prepare_repair <= act1;
    prepare_notice <= act0;
  end

endmodule
