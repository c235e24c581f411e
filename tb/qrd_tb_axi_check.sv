// AXI4-Lite responses follow accepted requests, and no response is offered in reset
`timescale 1ns/1ps

module qrd_tb_axi_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       quiet,
  input  logic       awvalid,
  input  logic       awready,
  input  logic       wvalid,
  input  logic       wready,
  input  logic       bvalid,
  input  logic       bready,
  input  logic [1:0] bresp,
  input  logic       arvalid,
  input  logic       arready,
  input  logic       rvalid,
  input  logic       rready,
  input  logic [1:0] rresp,
  output int         failures
);

  int addresses = 0;
  int data = 0;
  int responses = 0;
  int reads = 0;
  int returns = 0;

  initial failures = 0;

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  always @(posedge clk) begin
    // Valids low at every edge that sees the reset low, power-up included
    if (!rst_n && (bvalid || rvalid)) begin
      $display("ERROR %m: BVALID %b RVALID %b with axi_rst_n low (%0t)", bvalid, rvalid, $realtime);
      failures = failures + 1;
    end

    if (quiet) begin
      addresses = 0;
      data = 0;
      responses = 0;
      reads = 0;
      returns = 0;
    end else begin
      if (bvalid && smaller(addresses, data) <= responses) begin
        $display("ERROR %m: BVALID with no accepted write (%0t)", $realtime);
        failures = failures + 1;
      end
      if (rvalid && reads <= returns) begin
        $display("ERROR %m: RVALID with no accepted read (%0t)", $realtime);
        failures = failures + 1;
      end
      if (bvalid && bresp != 2'b00 && bresp != 2'b10) begin
        $display("ERROR %m: BRESP %b is neither OKAY nor SLVERR (%0t)", bresp, $realtime);
        failures = failures + 1;
      end
      if (rvalid && rresp != 2'b00 && rresp != 2'b10) begin
        $display("ERROR %m: RRESP %b is neither OKAY nor SLVERR (%0t)", rresp, $realtime);
        failures = failures + 1;
      end

      if (awvalid && awready) addresses = addresses + 1;
      if (wvalid && wready) data = data + 1;
      if (bvalid && bready && smaller(addresses, data) > responses) responses = responses + 1;
      if (arvalid && arready) reads = reads + 1;
      if (rvalid && rready && reads > returns) returns = returns + 1;
    end
  end

endmodule
