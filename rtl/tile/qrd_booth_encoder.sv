// Radix-4 Booth recoding of a signed multiplier
module qrd_booth_encoder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] digit_negative,
  output logic [WIDTH/2-1:0] digit_one,
  output logic [WIDTH/2-1:0] digit_two
);

  logic [WIDTH:0] bits;

  assign bits = {multiplier, 1'b0};

  // Digit i looks at multiplier bits 2i+1, 2i and 2i-1
  for (genvar i = 0; i < WIDTH / 2; i++) begin : digit
    assign digit_negative[i] = bits[2*i+2];
    assign digit_one[i] = bits[2*i+1] ^ bits[2*i];
    assign digit_two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
  end

endmodule
