// Two-stage reset synchronizer with a bypass in scan mode
module qrd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], ~reset_n_in};
  end

  // Scan mode hands the reset to the tester
  assign reset_out = test_mode ? ~reset_n_in : stages[1];

endmodule
