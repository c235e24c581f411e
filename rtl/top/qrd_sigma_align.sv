// Sigma in internal units: sat20(sm * 2^d) with d = se - E, rounded when d < 0
module qrd_sigma_align (
  input  logic        clk,
  input  logic [15:0] sigma_mantissa,
  input  logic [5:0]  sigma_exponent,
  input  logic [6:0]  exponent,
  output logic [19:0] sigma
);

  // Stage 1: shift amount
  logic signed [7:0] distance;
  logic signed [7:0] distance_1;
  logic [15:0]       mantissa_1;

  assign distance = 8'(signed'(sigma_exponent)) - 8'(signed'(exponent));

  always_ff @(posedge clk) begin
    distance_1 <= distance;
    mantissa_1 <= sigma_mantissa;
  end

  // Stage 2: shift either way
  logic        left;
  logic [4:0]  left_amount;
  logic [4:0]  right_amount;
  logic [34:0] left_value;
  logic [16:0] right_value;
  logic        left_overflow;
  logic        right_empty;

  assign left = ~distance_1[7];
  assign left_amount = (distance_1 > 8'sd18) ? 5'd19 : distance_1[4:0];
  assign right_amount = 5'(-distance_1);
  assign right_empty = (distance_1 < -8'sd16);
  assign left_value = 35'(mantissa_1) << left_amount;
  assign left_overflow = (left_value[34:19] != 16'd0);
  assign right_value = {mantissa_1, 1'b0} >> right_amount;

  logic        left_2;
  logic        overflow_2;
  logic [18:0] left_value_2;
  logic [15:0] right_floor_2;
  logic        right_half_2;

  always_ff @(posedge clk) begin
    left_2 <= left;
    overflow_2 <= left_overflow;
    left_value_2 <= left_value[18:0];
    right_floor_2 <= right_empty ? 16'd0 : right_value[16:1];
    right_half_2 <= right_empty ? 1'b0 : right_value[0];
  end

  // Stage 3: saturate or round half up
  logic [19:0] result;

  always_comb begin
    if (left_2)
      result = overflow_2 ? 20'h7FFFF : {1'b0, left_value_2};
    else
      result = 20'(right_floor_2) + 20'(right_half_2);
  end

  always_ff @(posedge clk) begin
    sigma <= result;
  end

endmodule
