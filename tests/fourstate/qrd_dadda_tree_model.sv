// Sum model of qrd_dadda_tree for Icarus, one row holding the whole sum
//
// The RTL tree plans its adders with constant functions, which Icarus takes
// close to a minute per tile to elaborate (36 s for the rotator, 17 s for the
// diagonal). Every user adds the output rows modulo 2^WIDTH, so one row with
// the sum of the live input bits gives the same result, and the top testbench
// passes every run with this model and the prefix adder model in place. A
// plain sum makes every bit unknown once any input bit is, so it can add
// unknown bits but never hide one.
module qrd_dadda_tree #(
  parameter int IN_ROWS = 9,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 40,
  parameter logic [IN_ROWS*WIDTH-1:0] LIVE = '1
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  logic [WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int r = 0; r < IN_ROWS; r++) begin
      total = total + (rows_in[r] & LIVE[r*WIDTH +: WIDTH]);
    end
    rows_out = '0;
    rows_out[0] = total;
  end

endmodule
