// Input entry to the 20-bit internal format: m * 2^b, or rnd(m, -b) when b < 0
//
// Left shifts never overflow, because the normalizer keeps |m| * 2^b within
// 2^15. Rounding is to nearest with ties away from zero: the floor is
// incremented when the guard bit is set and the value is positive or not an
// exact half.
module qrd_entry_scale (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [4:0]  shift,
  output logic [19:0] scaled
);

  logic signed [15:0] entry;
  logic               negative_shift;
  logic [3:0]         left_amount;
  logic [4:0]         right_amount;
  logic [3:0]         guard_position;
  logic [16:0]        left_value;
  logic signed [15:0] right_floor;
  logic [15:0]        below_guard;
  logic               guard;
  logic               sticky;
  logic               round_up;

  assign entry = signed'(value);
  assign negative_shift = shift[4];
  assign left_amount = shift[3:0];
  assign right_amount = 5'(-shift);
  assign guard_position = 4'(right_amount - 5'd1);
  assign left_value = {value[15], value} << left_amount;
  assign right_floor = entry >>> right_amount;
  assign below_guard = (16'd1 << guard_position) - 16'd1;
  assign guard = value[guard_position];
  assign sticky = |(value & below_guard);
  assign round_up = negative_shift & guard & (~value[15] | sticky);

  logic [16:0] base;
  logic        round_up_1;

  always_ff @(posedge clk) begin
    base <= negative_shift ? {right_floor[15], right_floor} : left_value;
    round_up_1 <= round_up;
  end

  assign scaled = 20'(signed'(base)) + 20'(round_up_1);

endmodule
