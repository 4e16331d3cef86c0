module qdm_bank_correct
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  operation_t data_operation,
  input  tags_t data_tags,
  input  logic [WORD_BITS-1:0] data_word0,
  input  logic [WORD_BITS-1:0] data_word1,
  input  descriptor_t entry_descriptor,
  input  event_t events,
  output operation_t correct_operation,
  output tags_t correct_tags,
  output logic [DATA_BITS-1:0] correct_data0,
  output logic [DATA_BITS-1:0] correct_data1,
  output logic correct_lost0,
  output logic correct_lost1,
  output descriptor_t correct_entry
);

  logic [DATA_BITS-1:0] fixed0;
  logic [DATA_BITS-1:0] fixed1;
  logic lost0;
  logic lost1;

  // corrected errors are rewritten silently and not reported
  /* verilator lint_off UNUSEDSIGNAL */
  logic corrected0;
  logic corrected1;
  /* verilator lint_on UNUSEDSIGNAL */

  qdm_secded_decode u_decode0 (
    .word(data_word0),
    .data(fixed0),
    .corrected(corrected0),
    .uncorrectable(lost0)
  );

  qdm_secded_decode u_decode1 (
    .word(data_word1),
    .data(fixed1),
    .corrected(corrected1),
    .uncorrectable(lost1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_operation <= '0;
    end else begin
      correct_operation <= data_operation;
    end
  end

  // an uncorrectable word keeps its stored data bits for the pointer check
  always_ff @(posedge clk) begin
    correct_tags <= data_tags;
    correct_data0 <= lost0 ? data_word0[DATA_BITS-1:0] : fixed0;
    correct_data1 <= lost1 ? data_word1[DATA_BITS-1:0] : fixed1;
    correct_lost0 <= lost0;
    correct_lost1 <= lost1;
    correct_entry <= resolve(entry_descriptor, events);
  end

endmodule
