// Matrix-view output port and the output counters
//
// Beat n of the slot being read out (matrix n/2, beat n%2) is ready when all
// four lanes hold their pair n%2. It is loaded into the port register whenever
// that register is empty or being taken, so mvo_ready reaches only the load
// enable. The counters follow the handshakes one edge later.
module qrd_output_port #(
  parameter int D = 8
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           reset_early,
  input  logic           gate_test,

  input  logic           slot_ready,
  input  logic           slot_chol,
  input  logic [3:0]     slot_size,
  input  logic [9:0]     slot_address,
  input  logic           slot_batch_last,
  input  logic [7*D-1:0] slot_exponents,
  output logic           slot_done,

  input  logic [7:0]     pair_full,
  input  logic [255:0]   pair_data_0,
  input  logic [255:0]   pair_data_1,
  output logic           take,
  output logic           take_pair,

  output logic           mvo_valid,
  input  logic           mvo_ready,
  output logic [255:0]   mvo_data,
  output logic [9:0]     mvo_addr,
  output logic [11:0]    mvo_exp,

  input  logic           batch_issued,
  output logic           busy,
  output logic [31:0]    batches,
  output logic [31:0]    matrices
);

  // Beat counter
  logic [4:0] beat;
  logic       beat_ready;
  logic       load;
  logic       last_beat;

  // Lane j reports its two pairs on pair_full[2j+1:2j]
  logic [3:0] first_pairs;
  logic [3:0] second_pairs;

  for (genvar j = 0; j < 4; j++) begin : g_full
    assign first_pairs[j] = pair_full[2*j];
    assign second_pairs[j] = pair_full[2*j+1];
  end

  assign take_pair = beat[0];
  assign beat_ready = slot_ready & (take_pair ? (&second_pairs) : (&first_pairs));
  assign last_beat = (beat == {slot_size - 4'd1, 1'b1});
  assign load = ~mvo_valid | mvo_ready;
  assign take = beat_ready & load;
  assign slot_done = take & last_beat;

  always_ff @(posedge clk) begin
    if (reset | slot_done)
      beat <= 5'd0;
    else if (take)
      beat <= beat + 5'd1;
  end

  // Exponents of the matrix in the beat
  logic [6:0] matrix_exponent;
  logic [5:0] exponent_r;
  logic [5:0] exponent_u;
  logic [5:0] shift_r;
  logic [5:0] shift_u;

  assign matrix_exponent = slot_exponents[7*beat[4:1] +: 7];

  qrd_output_exponent u_exponent (
    .chol              (slot_chol),
    .internal_exponent (matrix_exponent),
    .exponent_r        (exponent_r),
    .exponent_u        (exponent_u),
    .shift_r           (shift_r),
    .shift_u           (shift_u)
  );

  // Port register
  logic         port_clk;
  logic [255:0] beat_data;
  logic         matrix_end;
  logic         batch_end;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign beat_data[64*j +: 64] = take_pair ? pair_data_1[64*j +: 64] : pair_data_0[64*j +: 64];
  end

  qrd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (gate_test),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    mvo_data <= beat_data;
    mvo_addr <= slot_address + 10'(beat);
    mvo_exp <= {exponent_u, exponent_r};
    matrix_end <= take_pair;
    batch_end <= slot_batch_last & last_beat;
  end

  // Valid drops with the early reset
  always_ff @(posedge clk) begin
    if (reset | reset_early)
      mvo_valid <= 1'b0;
    else if (take)
      mvo_valid <= 1'b1;
    else if (mvo_ready)
      mvo_valid <= 1'b0;
  end

  // Counters
  logic sent;
  logic sent_matrix;
  logic sent_batch;
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset)
      sent <= 1'b0;
    else
      sent <= mvo_valid & mvo_ready;
  end

  always_ff @(posedge clk) begin
    sent_matrix <= matrix_end;
    sent_batch <= batch_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batches <= 32'd0;
      matrices <= 32'd0;
      outstanding <= 5'd0;
    end else begin
      if (sent && sent_matrix)
        matrices <= matrices + 32'd1;
      if (sent && sent_batch)
        batches <= batches + 32'd1;
      outstanding <= outstanding + 5'(batch_issued) - 5'(sent & sent_batch);
    end
  end

  assign busy = (outstanding != 5'd0);

endmodule
