// Output bank of one column with the result writer and its read register
//
// A result climbing out of tile row 0 is registered and written on the next
// edge at ((slot * D + ctx) * 4 + level), so the bank also undoes the skew of
// the result chain. Writes have priority, and the output lane's read is
// granted only in a cycle without one.
module qrd_output_bank #(
  parameter int D = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,

  input  logic        res_valid,
  input  logic [3:0]  res_ctx,
  input  logic [2:0]  res_slot,
  input  logic [1:0]  res_level,
  input  logic [39:0] res_data,

  output logic        result_valid,
  output logic [2:0]  result_slot,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic        read_grant,
  output logic [39:0] read_data
);

  // Result capture
  logic [3:0]  ctx;
  logic [1:0]  level;
  logic [39:0] data;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= res_valid;
  end

  always_ff @(posedge clk) begin
    result_slot <= res_slot;
    ctx <= res_ctx;
    level <= res_level;
    data <= res_data;
  end

  logic [4:0] place;
  logic [6:0] write_address;

  assign place = 5'(result_slot * 5'(D)) + 5'(ctx);
  assign write_address = {place, level};
  assign read_grant = read_request & ~result_valid;

  // Macro
  logic [63:0] macro_data;

  qrd_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (result_valid | read_grant),
    .write      (result_valid),
    .address    (result_valid ? write_address : read_address),
    .write_data ({24'd0, data}),
    .read_data  (macro_data)
  );

  // Read register, loaded only after a read
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= read_grant;
  end

  qrd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done | reset),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data[39:0];
  end

endmodule
