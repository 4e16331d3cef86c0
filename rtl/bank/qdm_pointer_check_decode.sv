module qdm_pointer_check_decode (
  input  logic [16:0] head,
  input  logic [16:0] tail,
  input  logic        nonempty,
  input  logic [6:0]  check,
  output logic [16:0] head_fixed,
  output logic [16:0] tail_fixed,
  output logic        nonempty_fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  // bit j of the protected word sits at the (j+1)-th position from 3 up that is not a power of two
  function automatic logic [6 * 35 - 1:0] data_positions();
    int position;
    position = 3;
    for (int j = 0; j < 35; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      data_positions[6 * j +: 6] = 6'(position);
      position++;
    end
  endfunction

  localparam logic [6 * 35 - 1:0] POSITIONS = data_positions();

  // highest position in use is 41
  localparam logic [5:0] FIRST_UNUSED = 6'd42;

  logic [34:0] protected_bits;
  logic [5:0] hamming;
  logic [5:0] syndrome;
  logic parity_error;
  logic syndrome_in_use;
  logic [34:0] flip;
  logic [34:0] fixed_bits;

  assign protected_bits = {nonempty, tail, head};

  // recomputed hamming bits
  always_comb begin
    hamming = '0;
    for (int j = 0; j < 35; j++) begin
      hamming = hamming ^ ({6{protected_bits[j]}} & POSITIONS[6 * j +: 6]);
    end
  end

  assign syndrome = check[5:0] ^ hamming;
  assign parity_error = ^{check, protected_bits};
  assign syndrome_in_use = syndrome < FIRST_UNUSED;

  // single error in a protected bit
  always_comb begin
    for (int j = 0; j < 35; j++) begin
      flip[j] = parity_error & (syndrome == POSITIONS[6 * j +: 6]);
    end
  end

  assign fixed_bits = protected_bits ^ flip;
  assign head_fixed = fixed_bits[16:0];
  assign tail_fixed = fixed_bits[33:17];
  assign nonempty_fixed = fixed_bits[34];

  // a parity error whose syndrome names no bit is a multiple error, not a single one
  assign corrected = parity_error & syndrome_in_use;
  assign uncorrectable = (~parity_error & (syndrome != '0)) | (parity_error & ~syndrome_in_use);

endmodule
