// Block shift and internal exponent of each matrix in the input ring
module qrd_exponent_store #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,

  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [11:0] write_value,

  input  logic [5:0]  read_index,
  output logic [11:0] read_value
);

  logic [11:0] entries [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [11:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == 6'(e))) | reset),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign entries[e] = value;
  end

  assign read_value = entries[read_index];

endmodule
