// Queue of finished entries waiting for a free cycle on the result chain
module qrd_result_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // Entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic [WIDTH-1:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_W'(e))) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign not_empty = (count != '0);
  assign head = entries[read_pointer];

  // The chain is at most a third busy, so a tile's D results always fit.
  // Checks start with the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
