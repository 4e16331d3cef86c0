module qdm_secded_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // data bit j sits at the (j+1)-th position from 3 up that is not a power of two
  function automatic logic [6 * 57 - 1:0] data_positions();
    int position;
    position = 3;
    for (int j = 0; j < 57; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      data_positions[6 * j +: 6] = 6'(position);
      position++;
    end
  endfunction

  localparam logic [6 * 57 - 1:0] POSITIONS = data_positions();

  logic [56:0] stored_data;
  logic [5:0] stored_check;
  logic [5:0] check;
  logic [5:0] syndrome;
  logic parity_error;
  logic [56:0] flip;

  assign stored_data = word[56:0];
  assign stored_check = word[62:57];

  // recomputed check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 57; j++) begin
      check = check ^ ({6{stored_data[j]}} & POSITIONS[6 * j +: 6]);
    end
  end

  assign syndrome = stored_check ^ check;
  assign parity_error = ^word;

  // single error in a data bit
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      flip[j] = parity_error & (syndrome == POSITIONS[6 * j +: 6]);
    end
  end

  assign data = stored_data ^ flip;
  assign corrected = parity_error;
  assign uncorrectable = ~parity_error & (syndrome != '0);

endmodule
