// Output exponents of R and of the inverse, and their rounding shifts
module qrd_output_exponent (
  input  logic       chol,
  input  logic [6:0] internal_exponent,
  output logic [5:0] exponent_r,
  output logic [5:0] exponent_u,
  output logic [5:0] shift_r,
  output logic [5:0] shift_u
);

  logic signed [7:0] e;
  logic signed [7:0] half;
  logic signed [7:0] raw_r;
  logic signed [7:0] raw_u;

  assign e = 8'(signed'(internal_exponent));
  assign half = e >>> 1;
  assign raw_r = chol ? (half - 8'sd5) : (e + 8'sd4);
  assign raw_u = chol ? (-half - 8'sd17) : -8'sd14;

  // Beyond the 6-bit range the exponent stops and the shift takes the rest
  always_comb begin
    exponent_r = raw_r[5:0];
    shift_r = 6'd4;
    if (raw_r > 8'sd31) begin
      exponent_r = 6'd31;
      shift_r = 6'(8'sd35 - raw_r);
    end else if (raw_r < -8'sd32) begin
      exponent_r = 6'h20;
      shift_r = 6'(-8'sd28 - raw_r);
    end
  end

  always_comb begin
    exponent_u = raw_u[5:0];
    shift_u = 6'd4;
    if (raw_u > 8'sd31) begin
      exponent_u = 6'd31;
      shift_u = 6'(8'sd35 - raw_u);
    end else if (raw_u < -8'sd32) begin
      exponent_u = 6'h20;
      shift_u = 6'(-8'sd28 - raw_u);
    end
  end

endmodule
