// Behavioural model of the fakeram7_128x64 macro
//
// A write replaces the word. Read data appears after the edge of a read and
// holds until the next edge. After any edge without a read the output is
// scrambled by a free-running LFSR, so that a design which samples it outside
// the cycle after a read fails in two-state simulation too.
module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] scramble = 64'h9E37_79B9_7F4A_7C15;

  always @(posedge clk) begin
    scramble <= {scramble[BITS-2:0], scramble[BITS-1] ^ scramble[BITS-2] ^ scramble[BITS-4] ^ scramble[BITS-5]};
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= scramble;
  end

endmodule
