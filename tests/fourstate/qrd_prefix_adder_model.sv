// Sum model of qrd_prefix_adder for Icarus
//
// Icarus resolves the prefix tree's references between generate levels in
// time that grows with the square of the adder count, about two minutes for
// the 16 tiles. The sum is the same, and an unknown input bit makes the whole
// sum unknown, which is never more optimistic than the gates.
module qrd_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  assign {carry_out, sum} = a + b + (WIDTH+1)'(carry_in);

endmodule
