// Input bank of one column with its port arbitration and read register
//
// The row schedule's reads and the input port's writes never meet, because the
// port's ready is closed in advance. The read register loads only on the edge
// after a read, since the macro output is undefined otherwise.
module qrd_input_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,

  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;
  logic        capture_clk;

  qrd_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read | write),
    .write      (write & ~read),
    .address    (read ? read_address : write_address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= read;
  end

  qrd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done | reset),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
