// Second half of rounding: apply the increment and saturate
module qrd_round_finish #(
  parameter int OUT_W = 20
) (
  input  logic [OUT_W-1:0] quotient,
  input  logic             fits,
  input  logic             negative,
  input  logic             increment,
  output logic [OUT_W-1:0] result
);

  localparam logic [OUT_W-1:0] MAXIMUM = {1'b0, {(OUT_W-1){1'b1}}};
  localparam logic [OUT_W-1:0] MINIMUM = {1'b1, {(OUT_W-1){1'b0}}};

  logic [OUT_W:0] rounded;
  logic overflow;

  assign rounded = {quotient[OUT_W-1], quotient} + (OUT_W+1)'(increment);
  assign overflow = rounded[OUT_W] ^ rounded[OUT_W-1];

  always_comb begin
    if (!fits) begin
      result = negative ? MINIMUM : MAXIMUM;
    end else if (overflow) begin
      result = MAXIMUM;
    end else begin
      result = rounded[OUT_W-1:0];
    end
  end

endmodule
