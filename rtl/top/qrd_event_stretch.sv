// Holds a core-domain event for two core cycles, so that one AXI edge sees it
module qrd_event_stretch (
  input  logic clk,
  input  logic reset,
  input  logic event_in,
  output logic event_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= event_in;
      second <= first;
    end
  end

  assign event_out = first | second;

endmodule
