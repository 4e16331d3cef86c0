module qdm_refill (
  input  logic [11:0] rate,
  input  logic [23:0] elapsed,
  output logic [20:0] refill
);

  logic [3:0] exponent;
  logic [7:0] mantissa;
  logic long_wait;
  logic [28:0] product;
  logic [28:0] kept_mask;
  logic overflow;
  logic [20:0] shifted;

  assign exponent = rate[11:8];
  assign mantissa = rate[7:0];

  // 2^21 ticks or more saturate any nonzero rate, so only the low 21 bits are multiplied
  assign long_wait = (|elapsed[23:21]) & (|mantissa);
  assign product = mantissa * elapsed[20:0];

  // saturate when a product bit at or above 21 - exponent is set, decided beside the shift
  assign kept_mask = 29'h01F_FFFF >> exponent;
  assign overflow = long_wait | (|(product & ~kept_mask));

  assign shifted = product[20:0] << exponent;

  assign refill = overflow ? '1 : shifted;

endmodule
