// Valid held until ready, payload stable while waiting
`timescale 1ns/1ps

module qrd_tb_hold_check (
  input  logic         clk,
  input  logic         quiet,
  input  logic         valid,
  input  logic         ready,
  input  logic [279:0] payload,
  output int           failures
);

  logic waiting = 1'b0;
  logic [279:0] held = '0;

  initial failures = 0;

  always @(posedge clk) begin
    if (quiet) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !valid) begin
        $display("ERROR %m: valid fell before ready (%0t)", $realtime);
        failures = failures + 1;
      end
      if (waiting && valid && payload != held) begin
        $display("ERROR %m: payload changed while waiting for ready (%0t)", $realtime);
        failures = failures + 1;
      end
      waiting <= valid && !ready;
    end
    held <= payload;
  end

endmodule
