module qdm_pointer_check_encode (
  input  logic [16:0] head,
  input  logic [16:0] tail,
  input  logic        nonempty,
  output logic [6:0]  check
);

  // bit j of the protected word sits at the (j+1)-th position from 3 up that is not a power of two
  function automatic logic [6 * 35 - 1:0] check_masks();
    int position;
    logic [5:0] code;
    check_masks = '0;
    position = 3;
    for (int j = 0; j < 35; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      code = 6'(position);
      for (int i = 0; i < 6; i++) begin
        check_masks[35 * i + j] = code[i];
      end
      position++;
    end
  endfunction

  localparam logic [6 * 35 - 1:0] MASKS = check_masks();

  logic [34:0] protected_bits;
  logic [5:0] hamming;
  logic parity;

  assign protected_bits = {nonempty, tail, head};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      hamming[i] = ^(protected_bits & MASKS[35 * i +: 35]);
    end
  end

  assign parity = ^{hamming, protected_bits};
  assign check = {parity, hamming};

endmodule
