module qdm_bank_rowmux
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  operation_t read_operation,
  input  tags_t read_tags,
  input  logic [3:0] read_macro,
  input  logic [8*WORD_BITS-1:0] read_data,
  output operation_t data_operation,
  output tags_t data_tags,
  output logic [WORD_BITS-1:0] data_word0,
  output logic [WORD_BITS-1:0] data_word1
);

  // four-macro row mux of both codewords
  logic [WORD_BITS-1:0] word0;
  logic [WORD_BITS-1:0] word1;

  always_comb begin
    word0 = '0;
    word1 = '0;
    for (int macro = 0; macro < 4; macro++) begin
      word0 = word0 | ({WORD_BITS{read_macro[macro]}} & read_data[macro*WORD_BITS +: WORD_BITS]);
      word1 = word1 | ({WORD_BITS{read_macro[macro]}} & read_data[(macro+4)*WORD_BITS +: WORD_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_operation <= '0;
    end else begin
      data_operation <= read_operation;
    end
  end

  always_ff @(posedge clk) begin
    data_tags <= read_tags;
    data_word0 <= word0;
    data_word1 <= word1;
  end

endmodule
