// First half of a pipelined adder: the low part's sum with its carry, and the
// high part's sum for either carry, so that the next stage only selects
module qrd_split_adder #(
  parameter int WIDTH = 40,
  parameter int LOW_W = 20
) (
  input  logic [WIDTH-1:0]       a,
  input  logic [WIDTH-1:0]       b,
  output logic [LOW_W:0]         low,
  output logic [WIDTH-LOW_W-1:0] high,
  output logic [WIDTH-LOW_W-1:0] high_carry
);

  localparam int HIGH_W = WIDTH - LOW_W;

  logic low_carry;
  logic [LOW_W-1:0] low_sum;
  logic high_unused;
  logic high_carry_unused;

  qrd_prefix_adder #(.WIDTH(LOW_W)) u_low (
    .a         (a[LOW_W-1:0]),
    .b         (b[LOW_W-1:0]),
    .carry_in  (1'b0),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  qrd_prefix_adder #(.WIDTH(HIGH_W)) u_high (
    .a         (a[WIDTH-1:LOW_W]),
    .b         (b[WIDTH-1:LOW_W]),
    .carry_in  (1'b0),
    .sum       (high),
    .carry_out (high_unused)
  );

  qrd_prefix_adder #(.WIDTH(HIGH_W)) u_high_carry (
    .a         (a[WIDTH-1:LOW_W]),
    .b         (b[WIDTH-1:LOW_W]),
    .carry_in  (1'b1),
    .sum       (high_carry),
    .carry_out (high_carry_unused)
  );

  assign low = {low_carry, low_sum};

endmodule
