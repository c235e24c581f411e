// Column reader: bank words to rows of column j
//
// Each bank word holds rows 2t and 2t+1 of the column. The even row goes on at
// once and the odd row waits D cycles in a delay line, until its own slot.
// Both are scaled by the matrix's block shift, and in QR mode the four
// regularization rows follow, with sigma on row 8+j of this column.
module qrd_column_reader #(
  parameter int D = 8,
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,

  input  logic [63:0] read_data,
  input  logic        stage4_active,
  input  logic        stage4_odd,
  input  logic [4:0]  stage4_shift,

  input  logic        stage5_valid,
  input  logic        stage5_chol,
  input  logic [3:0]  stage5_row,
  input  logic [2:0]  stage5_slot,
  input  logic [3:0]  stage5_ctx,
  input  logic [19:0] stage5_sigma,

  output logic        row_valid,
  output logic        row_mode,
  output logic        row_first,
  output logic        row_last,
  output logic        row_unit,
  output logic [2:0]  row_slot,
  output logic [3:0]  row_ctx,
  output logic [39:0] row_data
);

  // Odd rows wait D cycles
  logic        delay_clk;
  logic [31:0] delay_line [D];

  qrd_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (stage4_active | reset),
    .test_enable (gate_test),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_line[0] <= read_data[63:32];
    for (int i = 1; i < D; i++)
      delay_line[i] <= delay_line[i-1];
  end

  // Scale to 20 bits
  logic [31:0] entry;
  logic [19:0] scaled_re;
  logic [19:0] scaled_im;

  assign entry = stage4_odd ? delay_line[D-1] : read_data[31:0];

  qrd_entry_scale u_scale_re (
    .clk    (clk),
    .value  (entry[15:0]),
    .shift  (stage4_shift),
    .scaled (scaled_re)
  );

  qrd_entry_scale u_scale_im (
    .clk    (clk),
    .value  (entry[31:16]),
    .shift  (stage4_shift),
    .scaled (scaled_im)
  );

  // Row select and flags
  logic        data_row;
  logic        sigma_row;
  logic [39:0] data;
  logic        unit;
  logic        last;

  assign data_row = stage5_chol ? (stage5_row < 4'd4) : (stage5_row < 4'd8);
  assign sigma_row = ~stage5_chol & (stage5_row == 4'(8 + COLUMN));
  assign unit = stage5_chol ? (stage5_row == 4'(COLUMN)) : sigma_row;
  assign last = stage5_chol ? (stage5_row == 4'd3) : (stage5_row == 4'd11);

  always_comb begin
    if (data_row)
      data = {scaled_im, scaled_re};
    else if (sigma_row)
      data = {20'd0, stage5_sigma};
    else
      data = 40'd0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      row_valid <= 1'b0;
    else
      row_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    row_mode <= stage5_chol;
    row_first <= stage5_valid & (stage5_row == 4'd0);
    row_last <= stage5_valid & last;
    row_unit <= stage5_valid & unit;
    row_slot <= stage5_slot;
    row_ctx <= stage5_ctx;
    row_data <= data;
  end

endmodule
