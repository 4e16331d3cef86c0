module qdm_credit_add (
  input  logic signed [21:0] credit,
  input  logic        [20:0] refill,
  input  logic               charge,
  input  logic        [10:0] burst,
  output logic signed [21:0] credit_next
);

  localparam logic signed [21:0] CREDIT_FLOOR = 22'sh20_0000;

  logic [23:0] credit_wide;
  logic [23:0] refill_wide;
  logic [23:0] cost_wide;
  logic [21:0] ceiling;
  logic [23:0] ceiling_bound;

  // operands in 24 bits, wide enough for the ceiling compare
  assign credit_wide = {{2{credit[21]}}, credit};
  assign refill_wide = {3'b000, refill};
  assign cost_wide = {{14{charge}}, 10'b0};
  assign ceiling = {1'b0, burst, 10'h3FF};
  assign ceiling_bound = ~{2'b00, ceiling};

  // carry-save of credit, refill and cost
  logic [23:0] partial_sum;
  logic [22:0] carry_bits;
  logic [23:0] partial_carry;

  assign partial_sum = credit_wide ^ refill_wide ^ cost_wide;
  assign carry_bits = (credit_wide[22:0] & refill_wide[22:0]) | (credit_wide[22:0] & cost_wide[22:0]) | (refill_wide[22:0] & cost_wide[22:0]);
  assign partial_carry = {carry_bits, 1'b0};

  // unclamped sum, 23 bits hold every case
  logic [22:0] total;
  logic under;

  assign total = partial_sum[22:0] + partial_carry[22:0];
  assign under = total[22] & ~total[21];

  // sum above the ceiling, from a second carry-save stage beside the adder
  logic [23:0] margin_sum;
  logic [22:0] margin_carry_bits;
  logic [23:0] margin_carry;
  logic signed [23:0] margin;
  logic over;

  assign margin_sum = partial_sum ^ partial_carry ^ ceiling_bound;
  assign margin_carry_bits = (partial_sum[22:0] & partial_carry[22:0]) | (partial_sum[22:0] & ceiling_bound[22:0]) | (partial_carry[22:0] & ceiling_bound[22:0]);
  assign margin_carry = {margin_carry_bits, 1'b0};
  assign margin = margin_sum + margin_carry;
  assign over = margin >= 0;

  // clamp
  assign credit_next = under ? CREDIT_FLOOR : over ? ceiling : total[21:0];

endmodule
