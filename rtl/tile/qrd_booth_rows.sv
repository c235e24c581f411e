// Radix-4 Booth partial products of one signed product, modulo 2^WIDTH.
// Row i holds digit i times the multiplicand with its sign bit inverted and
// the negation carry of digit i-1 in its empty low bits. The caller adds
// qrd_pkg::booth_offset and the last digit's negation carry (last_negative)
// once, usually merged into a shared constant row.
module qrd_booth_rows #(
  parameter int MULTIPLICAND_W = 20,
  parameter int DIGITS = 9,
  parameter int WIDTH = 40
) (
  input  logic [MULTIPLICAND_W-1:0]   multiplicand,
  input  logic [DIGITS-1:0]           digit_negative,
  input  logic [DIGITS-1:0]           digit_one,
  input  logic [DIGITS-1:0]           digit_two,
  output logic [DIGITS-1:0][WIDTH-1:0] rows,
  output logic                        last_negative
);

  logic [MULTIPLICAND_W:0] single;
  logic [MULTIPLICAND_W:0] double;

  assign single = {multiplicand[MULTIPLICAND_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign last_negative = digit_negative[DIGITS-1];

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [MULTIPLICAND_W:0] product;
    logic [MULTIPLICAND_W:0] field;
    logic [WIDTH-1:0] placed;

    assign product = (({(MULTIPLICAND_W+1){digit_one[i]}} & single) | ({(MULTIPLICAND_W+1){digit_two[i]}} & double)) ^ {(MULTIPLICAND_W+1){digit_negative[i]}};
    assign field = {~product[MULTIPLICAND_W], product[MULTIPLICAND_W-1:0]};
    assign placed = WIDTH'(field) << (2 * i);

    if (i == 0) begin : lowest
      assign rows[i] = placed;
    end else begin : carry
      assign rows[i] = placed | (WIDTH'(digit_negative[i-1]) << (2 * i - 2));
    end
  end

endmodule
