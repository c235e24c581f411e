// Output slots: allocation, result counts and the slot being read out
//
// A slot holds the factors of one group, D places of four words in each bank.
// It is allocated at the group's start, complete once all 16 results of each
// valid context have been written, and free again when the output port has
// taken its last beat. Slots are allocated and read out in the same order.
module qrd_slot_tracker #(
  parameter int D = 8
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           gate_test,

  input  logic           allocate,
  input  logic           allocate_chol,
  input  logic [3:0]     allocate_size,
  input  logic [9:0]     allocate_address,
  input  logic           allocate_batch_last,
  output logic           allocate_free,
  output logic [2:0]     allocate_slot,

  input  logic [3:0]     result_valid,
  input  logic [11:0]    result_slot,

  input  logic           place_write,
  input  logic [2:0]     place_slot,
  input  logic [3:0]     place_ctx,
  input  logic [6:0]     place_exponent,

  input  logic           slot_done,
  output logic           out_ready,
  output logic [4:0]     out_place,
  output logic           out_chol,
  output logic [3:0]     out_size,
  output logic [9:0]     out_address,
  output logic           out_batch_last,
  output logic [7*D-1:0] out_exponents
);

  localparam int SLOTS = 32 / D;
  localparam int PLACES = SLOTS * D;
  localparam int INDEX_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic [2:0] allocate_pointer;
  logic [2:0] out_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 3'd0;
      out_pointer <= 3'd0;
    end else begin
      if (allocate)
        allocate_pointer <= (allocate_pointer == 3'(SLOTS - 1)) ? 3'd0 : allocate_pointer + 3'd1;
      if (slot_done)
        out_pointer <= (out_pointer == 3'(SLOTS - 1)) ? 3'd0 : out_pointer + 3'd1;
    end
  end

  assign allocate_slot = allocate_pointer;

  // Slot table
  logic       busy [SLOTS];
  logic       complete [SLOTS];
  logic       chol [SLOTS];
  logic [3:0] size [SLOTS];
  logic [9:0] address [SLOTS];
  logic       batch_last [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       selected;
    logic [7:0] results;
    logic [2:0] arrivals;

    assign selected = allocate & (allocate_pointer == 3'(s));

    always_comb begin
      arrivals = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (result_valid[j] && result_slot[3*j +: 3] == 3'(s))
          arrivals = arrivals + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[s] <= 1'b0;
        results <= 8'd0;
        complete[s] <= 1'b0;
      end else begin
        if (selected)
          busy[s] <= 1'b1;
        else if (slot_done && out_pointer == 3'(s))
          busy[s] <= 1'b0;
        results <= selected ? 8'd0 : results + 8'(arrivals);
        complete[s] <= busy[s] & ~selected & (results == {size[s], 4'b0000});
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        chol[s] <= allocate_chol;
        size[s] <= allocate_size;
        address[s] <= allocate_address;
        batch_last[s] <= allocate_batch_last;
      end
    end
  end

  assign allocate_free = ~busy[allocate_pointer[INDEX_W-1:0]];

  // Output exponent of each place
  logic [6:0] places [PLACES];
  logic [4:0] place_index;

  assign place_index = 5'(place_slot * 5'(D)) + 5'(place_ctx);

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic       place_clk;
    logic [6:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((place_write & (place_index == 5'(p))) | reset),
      .test_enable (gate_test),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      value <= place_exponent;
    end

    assign places[p] = value;
  end

  logic [INDEX_W-1:0] out_index;

  assign out_index = out_pointer[INDEX_W-1:0];

  // Slot being read out, registered so that all of its fields change together
  // on the edge after the previous slot is done
  always_ff @(posedge clk) begin
    if (reset)
      out_ready <= 1'b0;
    else
      out_ready <= busy[out_index] & complete[out_index] & ~slot_done;
  end

  always_ff @(posedge clk) begin
    out_place <= 5'(out_pointer * 5'(D));
    out_chol <= chol[out_index];
    out_size <= size[out_index];
    out_address <= address[out_index];
    out_batch_last <= batch_last[out_index];
    for (int c = 0; c < D; c++)
      out_exponents[7*c +: 7] <= places[5'(out_pointer * 5'(D)) + 5'(c)];
  end

endmodule
