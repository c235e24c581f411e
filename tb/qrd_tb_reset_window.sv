// Reset window of one clock domain: ports closed and outputs quiet
`timescale 1ns/1ps

module qrd_tb_reset_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ready,
  input  logic [1:0] valid,
  output logic       quiet,
  output int         failures
);

  // The reset passes two synchronizer stages and one register, so the logic is in
  // reset from the fourth edge that samples rst_n low until the fourth edge after
  // the last low one. Readies must be low over that span, valids from one edge later.
  localparam int READY_FIRST = 4;
  localparam int VALID_FIRST = 5;
  localparam int TAIL = 4;

  logic open = 1'b0;
  int position = 0;
  int low_edges = 0;
  int tail_left = 0;

  initial failures = 0;

  // Other checks pause from the fall of rst_n to the last edge of the window
  assign quiet = !rst_n || tail_left > 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!open) begin
        open = 1'b1;
        position = 0;
      end
      position = position + 1;
      low_edges = position;
    end else if (open) begin
      position = position + 1;
      if (position > low_edges + TAIL) begin
        open = 1'b0;
      end
    end

    if (open && position >= READY_FIRST && position <= low_edges + TAIL && ready != 4'b0) begin
      $display("ERROR %m: ready %b high at edge %0d of the reset, which was low for %0d edges (%0t)",
               ready, position, low_edges, $realtime);
      failures = failures + 1;
    end
    if (open && position >= VALID_FIRST && position <= low_edges + TAIL && valid != 2'b0) begin
      $display("ERROR %m: valid %b high at edge %0d of the reset, which was low for %0d edges (%0t)",
               valid, position, low_edges, $realtime);
      failures = failures + 1;
    end

    if (!rst_n) begin
      tail_left <= TAIL;
    end else if (tail_left > 0) begin
      tail_left <= tail_left - 1;
    end
  end

endmodule
