// Kogge-Stone adder with carry input and output
module qrd_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;

  // Level 0 folds the carry input into bit 0's generate
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (l == 0) begin : bits
      assign group_generate = (a & b) | {{(WIDTH-1){1'b0}}, (a[0] ^ b[0]) & carry_in};
      assign group_propagate = a ^ b;
    end else begin : span
      localparam int DISTANCE = 1 << (l - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : position
        if (i >= DISTANCE) begin : merge
          assign group_generate[i] = level[l-1].group_generate[i] | (level[l-1].group_propagate[i] & level[l-1].group_generate[i-DISTANCE]);
          assign group_propagate[i] = level[l-1].group_propagate[i] & level[l-1].group_propagate[i-DISTANCE];
        end else begin : keep
          assign group_generate[i] = level[l-1].group_generate[i];
          assign group_propagate[i] = level[l-1].group_propagate[i];
        end
      end
    end
  end

  assign propagate = a ^ b;
  assign sum = propagate ^ {level[LEVELS].group_generate[WIDTH-2:0], carry_in};
  assign carry_out = level[LEVELS].group_generate[WIDTH-1];

endmodule
