// First half of rounding to nearest with ties away from zero at a variable
// shift: the truncated quotient, the increment and whether the quotient fits
module qrd_round_prepare #(
  parameter int IN_W = 40,
  parameter int OUT_W = 20,
  parameter int SHIFT_MIN = 1,
  parameter int OFFSET_W = 4
) (
  input  logic [IN_W-1:0]     value,
  input  logic [OFFSET_W-1:0] shift_offset,
  output logic [OUT_W-1:0]    quotient,
  output logic                fits,
  output logic                negative,
  output logic                increment
);

  logic signed [IN_W-1:0] signed_value;
  logic signed [IN_W-1:0] coarse;
  logic signed [IN_W-1:0] shifted;
  logic [IN_W-1:0] whole;
  logic [IN_W-1:0] mask;
  logic fixed_sticky;
  logic sticky;
  logic [IN_W-OUT_W:0] upper;

  // Constant part of the shift, then the variable part
  assign signed_value = value;
  assign coarse = signed_value >>> (SHIFT_MIN - 1);
  assign shifted = coarse >>> shift_offset;
  assign whole = shifted >>> 1;

  // Half bit and the bits below it
  if (SHIFT_MIN >= 2) begin : low_bits
    assign fixed_sticky = |value[SHIFT_MIN-2:0];
  end else begin : no_low_bits
    assign fixed_sticky = 1'b0;
  end
  assign mask = (IN_W'(1) << shift_offset) - IN_W'(1);
  assign sticky = fixed_sticky | (|(coarse & mask));
  assign negative = value[IN_W-1];
  assign increment = shifted[0] & (sticky | ~negative);

  // The quotient fits when every bit above its sign repeats the sign
  assign upper = whole[IN_W-1:OUT_W-1];
  assign fits = (&upper) | ~(|upper);
  assign quotient = whole[OUT_W-1:0];

endmodule
