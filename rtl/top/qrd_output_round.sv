// Output rounding of one 20-bit part to 16 bits: sat16(rnd(v, t)), or sat16(v * 2^-t)
module qrd_output_round (
  input  logic        clk,
  input  logic [19:0] value,
  input  logic [5:0]  shift,
  output logic [15:0] rounded,
  output logic        saturated
);

  // Stage 1: shift, guard and sticky, and the fit of a left shift
  logic signed [19:0] entry;
  logic               left;
  logic [4:0]         left_amount;
  logic [3:0]         right_amount;
  logic [3:0]         guard_position;
  logic signed [19:0] right_floor;
  logic [19:0]        below_guard;
  logic               round_up;
  logic [15:0]        left_value;
  logic [19:0]        high_mask;
  logic               left_fits;

  assign entry = signed'(value);
  assign left = shift[5];
  assign left_amount = 5'(-shift);
  assign right_amount = shift[3:0];
  assign guard_position = right_amount - 4'd1;
  assign right_floor = entry >>> right_amount;
  assign below_guard = (20'd1 << guard_position) - 20'd1;
  assign round_up = (right_amount != 4'd0) & value[5'(guard_position)]
                  & (~value[19] | (|(value & below_guard)));
  assign left_value = value[15:0] << left_amount;

  // v * 2^L fits in 16 bits when bits 19 down to 15-L all equal the sign
  assign high_mask = (left_amount == 5'd16) ? 20'hFFFFF : (20'hFFFFF << (5'd15 - left_amount));
  assign left_fits = ((value ^ {20{value[19]}}) & high_mask) == 20'd0
                   && !(left_amount == 5'd16 && value[19]);

  logic        left_1;
  logic        left_fits_1;
  logic        round_up_1;
  logic [19:0] base_1;

  always_ff @(posedge clk) begin
    left_1 <= left;
    left_fits_1 <= left_fits;
    round_up_1 <= round_up & ~left;
    base_1 <= left ? {{4{value[19]}}, left_value} : right_floor;
  end

  // Stage 2: increment and saturate
  logic [19:0] sum;
  logic        fits;

  assign sum = base_1 + 20'(round_up_1);
  assign fits = left_1 ? left_fits_1 : (sum[19:15] == {5{sum[19]}});
  assign saturated = ~fits;

  always_comb begin
    if (fits)
      rounded = sum[15:0];
    else
      rounded = base_1[19] ? 16'h8000 : 16'h7FFF;
  end

endmodule
