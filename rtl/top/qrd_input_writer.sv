// Matrix-view input port and input ring bookkeeping
//
// Beats are captured at the pins and written one edge later into all four
// input banks at {ring slot, word}. Ready is registered, so while it is high it
// allows for one more beat arriving on the current edge: the next beat then
// needs two beats' worth of issued batches and a free ring slot if it may start
// a matrix. It also stays low when a bank read falls on the edge where the
// beat would be written.
module qrd_input_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,

  input  logic         mvi_valid,
  output logic         mvi_ready,
  input  logic [255:0] mvi_data,
  input  logic [5:0]   mvi_exp,

  input  logic         batch_push,
  input  logic [3:0]   writer_entries,
  input  logic         writer_chol,
  input  logic [7:0]   writer_count,
  output logic         writer_advance,

  input  logic         read_planned,
  input  logic         ring_release,
  input  logic [3:0]   ring_release_count,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_slot,
  output logic [1:0]   beat_word,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_exponent
);

  // Pin registers
  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= mvi_valid & mvi_ready;
  end

  always_ff @(posedge clk) begin
    beat_data <= mvi_data;
    beat_exponent <= mvi_exp;
  end

  // Position of the beat in the pin register
  logic [5:0] slot;
  logic [1:0] word;
  logic [7:0] matrix;
  logic [6:0] ring_used;
  logic [1:0] last_word_index;
  logic       last_word;
  logic       last_matrix;

  assign last_word_index = writer_chol ? 2'd1 : 2'd3;
  assign last_word = (word == last_word_index);
  assign last_matrix = (matrix == writer_count - 8'd1);

  assign beat_first = (word == 2'd0);
  assign beat_last = last_word;
  assign beat_slot = slot;
  assign beat_word = word;
  assign writer_advance = beat_valid & last_word & last_matrix;

  // Next state
  logic [5:0] slot_next;
  logic [1:0] word_next;
  logic [7:0] matrix_next;
  logic [6:0] ring_used_next;
  logic [3:0] entries_next;

  always_comb begin
    slot_next = slot;
    word_next = word;
    matrix_next = matrix;
    if (beat_valid) begin
      if (last_word) begin
        word_next = 2'd0;
        slot_next = slot + 6'd1;
        matrix_next = last_matrix ? 8'd0 : matrix + 8'd1;
      end else begin
        word_next = word + 2'd1;
      end
    end
  end

  assign ring_used_next = ring_used + 7'(beat_valid & beat_first)
                        - (ring_release ? 7'(ring_release_count) : 7'd0);
  assign entries_next = writer_entries + 4'(batch_push) - 4'(writer_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 6'd0;
      word <= 2'd0;
      matrix <= 8'd0;
      ring_used <= 7'd0;
    end else begin
      slot <= slot_next;
      word <= word_next;
      matrix <= matrix_next;
      ring_used <= ring_used_next;
    end
  end

  // Ready for the beat after the one that may arrive now
  // A beat can arrive on this edge only while ready is high. The margin for it
  // is dropped otherwise, so the last beat of a batch never waits for the next.
  logic on_last_beat_next;
  logic batch_ok;
  logic slot_ok;

  assign on_last_beat_next = (matrix_next == writer_count - 8'd1) & (word_next == last_word_index);
  assign batch_ok = (entries_next != 4'd0) & (~on_last_beat_next | ~mvi_ready | (entries_next >= 4'd2));
  assign slot_ok = (ring_used_next < 7'd64)
                 | ((word_next != 2'd0) & (~mvi_ready | (word_next != last_word_index)));

  always_ff @(posedge clk) begin
    if (reset | reset_early)
      mvi_ready <= 1'b0;
    else
      mvi_ready <= batch_ok & slot_ok & ~read_planned;
  end

endmodule
