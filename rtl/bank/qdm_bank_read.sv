module qdm_bank_read
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  operation_t issue,
  input  logic [5:0] ahead_live,
  input  logic [6*INDEX_WIDTH-1:0] ahead_index,
  input  logic [PENDING_ENTRIES-1:0] entry_visible,
  input  logic [PENDING_ENTRIES*INDEX_WIDTH-1:0] entry_index,
  output logic [7:0] read_enable,
  output logic [6:0] read_address,
  output operation_t read_operation,
  output logic [3:0] read_macro,
  output tags_t read_tags
);

  // forward tags against the six operations ahead
  logic [6:1] match;
  logic [PENDING_ENTRIES-1:0] entry_hit;
  logic history_hit;

  always_comb begin
    for (int distance = 1; distance <= 6; distance++) begin
      match[distance] = issue.live && ahead_live[distance-1]
                        && ahead_index[(distance-1)*INDEX_WIDTH +: INDEX_WIDTH] == issue.index;
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      entry_hit[entry] = issue.live && entry_visible[entry]
                         && entry_index[entry*INDEX_WIDTH +: INDEX_WIDTH] == issue.index;
    end
  end

  assign history_hit = match[3] || match[4] || match[5] || match[6];

  tags_t tags;
  logic [3:0] macro_select;

  always_comb begin
    tags = '0;
    tags.match_ahead1 = match[1];
    tags.match_ahead2 = match[2];
    tags.select_history[0] = match[3];
    tags.select_history[1] = match[4] && !match[3];
    tags.select_history[2] = match[5] && !match[4] && !match[3];
    tags.select_history[3] = match[6] && !match[5] && !match[4] && !match[3];
    tags.select_entry = history_hit ? '0 : entry_hit;
    tags.select_macro = issue.live && !history_hit && entry_hit == '0;
    tags.from_macro = tags.select_macro && !match[1] && !match[2];
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_select[macro] = issue.index[8:7] == 2'(macro);
    end
  end

  // sram read address, both groups
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      read_enable[macro] = issue.live && macro_select[macro];
      read_enable[macro+4] = issue.live && macro_select[macro];
    end
  end

  assign read_address = issue.index[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_operation <= '0;
    end else begin
      read_operation <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_tags <= tags;
    read_macro <= macro_select;
  end

endmodule
