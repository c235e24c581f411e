// Input skew: column j enters the array j cycles after column 0
module qrd_input_skew #(
  parameter int DELAY = 0,
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload
);

  if (DELAY == 0) begin : g_direct
    assign out_valid = in_valid;
    assign out_payload = in_payload;
  end else begin : g_delay
    logic             valid [DELAY];
    logic [WIDTH-1:0] payload [DELAY];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int i = 0; i < DELAY; i++)
          valid[i] <= 1'b0;
      end else begin
        valid[0] <= in_valid;
        for (int i = 1; i < DELAY; i++)
          valid[i] <= valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      payload[0] <= in_payload;
      for (int i = 1; i < DELAY; i++)
        payload[i] <= payload[i-1];
    end

    assign out_valid = valid[DELAY-1];
    assign out_payload = payload[DELAY-1];
  end

endmodule
