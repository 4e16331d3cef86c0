module qdm_bank_storage
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic [7:0] read_enable,
  input  logic [6:0] read_address,
  output logic [8*WORD_BITS-1:0] read_data,
  input  logic init_active,
  input  logic [6:0] init_row,
  input  logic result_write,
  input  logic [INDEX_WIDTH-1:0] result_index,
  input  logic [DATA_BITS-1:0] result_data0,
  input  logic [DATA_BITS-1:0] result_data1,
  input  logic result_inject,
  input  logic [12:0] result_flip,
  input  logic rowwrite_valid,
  input  logic [INDEX_WIDTH-1:0] rowwrite_index,
  input  logic [DATA_BITS-1:0] rowwrite_data0,
  input  logic [DATA_BITS-1:0] rowwrite_data1
);

  // write-back of the execute register
  logic [WORD_BITS-1:0] result_word0;
  logic [WORD_BITS-1:0] result_word1;
  logic [WORD_BITS-1:0] flip;

  qdm_secded_encode u_result_encode0 (
    .data(result_data0),
    .word(result_word0)
  );

  qdm_secded_encode u_result_encode1 (
    .data(result_data1),
    .word(result_word1)
  );

  assign flip = (WORD_BITS'(1) << result_flip[11:6]) | (WORD_BITS'(1) << result_flip[5:0]);

  // row write of a pending-head entry
  logic [WORD_BITS-1:0] entry_word0;
  logic [WORD_BITS-1:0] entry_word1;

  qdm_secded_encode u_entry_encode0 (
    .data(rowwrite_data0),
    .word(entry_word0)
  );

  qdm_secded_encode u_entry_encode1 (
    .data(rowwrite_data1),
    .word(entry_word1)
  );

  // macros 0 to 3 hold codeword 0, macros 4 to 7 codeword 1
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    localparam logic [1:0] SLOT = 2'(macro % 4);
    localparam logic GROUP = macro >= 4;

    logic from_result;
    logic from_entry;
    logic write_enable;
    logic [6:0] write_address;
    logic [WORD_BITS-1:0] write_data;

    assign from_result = result_write && result_index[8:7] == SLOT;
    assign from_entry = rowwrite_valid && rowwrite_index[8:7] == SLOT;
    assign write_enable = init_active || from_result || from_entry;

    always_comb begin
      if (init_active) begin
        write_address = init_row;
        write_data = '0;
      end else if (from_entry) begin
        write_address = rowwrite_index[6:0];
        write_data = GROUP ? entry_word1 : entry_word0;
      end else begin
        write_address = result_index[6:0];
        write_data = GROUP ? result_word1 : result_word0;
        if (result_inject && result_flip[12] == GROUP) begin
          write_data = write_data ^ flip;
        end
      end
    end

    qdm_sram_2p u_sram (
      .clk(clk),
      .read_enable(read_enable[macro]),
      .read_address(read_address),
      .read_data(read_data[macro*WORD_BITS +: WORD_BITS]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

endmodule
