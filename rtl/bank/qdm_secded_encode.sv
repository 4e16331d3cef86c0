module qdm_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // data bit j sits at the (j+1)-th position from 3 up that is not a power of two
  function automatic logic [6 * 57 - 1:0] check_masks();
    int position;
    logic [5:0] code;
    check_masks = '0;
    position = 3;
    for (int j = 0; j < 57; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      code = 6'(position);
      for (int i = 0; i < 6; i++) begin
        check_masks[57 * i + j] = code[i];
      end
      position++;
    end
  endfunction

  localparam logic [6 * 57 - 1:0] MASKS = check_masks();

  logic [5:0] check;
  logic parity;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & MASKS[57 * i +: 57]);
    end
  end

  assign parity = ^{check, data};
  assign word = {parity, check, data};

endmodule
