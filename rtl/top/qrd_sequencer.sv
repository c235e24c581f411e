// Group sequencer
//
// A group takes the next min(D, remaining) matrices of the batch at the head of
// the queue. It may start once they have all been normalized, an output slot is
// free and the row schedule is at the end of its previous group, so groups run
// back to back. The start conditions and the group descriptor are registered a
// cycle ahead; they cannot go stale, because only a start consumes them.
module qrd_sequencer #(
  parameter int D = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        head_valid,
  input  logic        head_chol,
  input  logic [7:0]  head_count,
  input  logic [9:0]  head_base,
  input  logic [15:0] head_sigma_mantissa,
  input  logic [5:0]  head_sigma_exponent,
  output logic        head_pop,

  input  logic        matrix_done,
  input  logic        slot_free,
  input  logic [2:0]  slot_index,
  input  logic        schedule_free,

  output logic        start,
  output logic        group_chol,
  output logic [2:0]  group_slot,
  output logic [3:0]  group_size,
  output logic [5:0]  group_first,
  output logic [15:0] group_sigma_mantissa,
  output logic [5:0]  group_sigma_exponent,
  output logic [9:0]  group_address,
  output logic        group_batch_last
);

  logic [8:0] matrix;
  logic [5:0] ring_read;
  logic [6:0] ready_matrices;
  logic       can_start;

  // Next group of the head batch
  logic [8:0] batch_size;
  logic [8:0] remaining;
  logic [3:0] size;
  logic       batch_last;
  logic       ready;

  assign batch_size = {head_count == 8'd0, head_count};
  assign remaining = batch_size - matrix;
  assign batch_last = (remaining <= 9'(D));
  assign size = batch_last ? remaining[3:0] : 4'(D);
  assign ready = head_valid & (ready_matrices >= 7'(size)) & slot_free & ~start;

  always_ff @(posedge clk) begin
    if (reset)
      can_start <= 1'b0;
    else
      can_start <= ready;
  end

  always_ff @(posedge clk) begin
    group_chol <= head_chol;
    group_slot <= slot_index;
    group_size <= size;
    group_first <= ring_read;
    group_sigma_mantissa <= head_sigma_mantissa;
    group_sigma_exponent <= head_sigma_exponent;
    group_address <= head_base + {matrix[8:0], 1'b0};
    group_batch_last <= batch_last;
  end

  assign start = can_start & schedule_free;
  assign head_pop = start & group_batch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix <= 9'd0;
      ring_read <= 6'd0;
      ready_matrices <= 7'd0;
    end else begin
      if (start) begin
        matrix <= group_batch_last ? 9'd0 : matrix + 9'(group_size);
        ring_read <= ring_read + 6'(group_size);
      end
      ready_matrices <= ready_matrices + 7'(matrix_done) - (start ? 7'(group_size) : 7'd0);
    end
  end

endmodule
