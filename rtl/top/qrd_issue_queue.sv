// Issue port and queue of issued batches
//
// Each accepted batch is pushed with its copy of SIGMA, taken on the edge of
// the issue handshake, and with the sigma term of the block-shift rule. The
// input writer walks the queue as matrices arrive, and the sequencer pops a
// batch when it starts the batch's last group.
module qrd_issue_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        gate_test,

  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [1:0]  iss_mode,
  input  logic [7:0]  iss_count,
  input  logic [9:0]  iss_base,

  input  logic [15:0] sigma_mantissa,
  input  logic [5:0]  sigma_exponent,

  output logic        push,
  output logic        reserved_mode,

  input  logic        writer_advance,
  output logic [3:0]  writer_entries,
  output logic        writer_chol,
  output logic [7:0]  writer_count,
  output logic [6:0]  writer_sigma_limit,
  output logic        writer_sigma_zero,

  input  logic        head_pop,
  output logic        head_valid,
  output logic        head_chol,
  output logic [7:0]  head_count,
  output logic [9:0]  head_base,
  output logic [15:0] head_sigma_mantissa,
  output logic [5:0]  head_sigma_exponent
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int ENTRY_W = 49;

  // Pin registers
  logic       issue_valid;
  logic [1:0] issue_mode;
  logic [7:0] issue_count;
  logic [9:0] issue_base;
  logic [15:0] sigma_mantissa_copy;
  logic [5:0] sigma_exponent_copy;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= iss_valid & iss_ready;
  end

  // The copy samples SIGMA on every edge, so on the handshake edge too.
  always_ff @(posedge clk) begin
    issue_mode <= iss_mode;
    issue_count <= iss_count;
    issue_base <= iss_base;
    sigma_mantissa_copy <= sigma_mantissa;
    sigma_exponent_copy <= sigma_exponent;
  end

  assign push = issue_valid;
  assign reserved_mode = issue_valid & issue_mode[1];

  // Sigma term of the block shift: b <= 15 - se + e - ceil(log2(sm))
  logic [15:0] mantissa_less_one;
  logic [4:0]  mantissa_bits;
  logic signed [7:0] sigma_limit;

  assign mantissa_less_one = sigma_mantissa_copy - 16'd1;

  always_comb begin
    mantissa_bits = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (mantissa_less_one[i])
        mantissa_bits = 5'(i + 1);
    end
  end

  assign sigma_limit = 8'sd15 - 8'(signed'(sigma_exponent_copy)) - 8'(mantissa_bits);

  // Pointers
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] writer;
  logic [POINTER_W-1:0] occupancy;
  logic [POINTER_W-1:0] occupancy_next;

  assign occupancy = tail - head;
  assign occupancy_next = occupancy + POINTER_W'(push) - POINTER_W'(head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      writer <= '0;
    end else begin
      tail <= tail + POINTER_W'(push);
      head <= head + POINTER_W'(head_pop);
      writer <= writer + POINTER_W'(writer_advance);
    end
  end

  // One handshake may be in the pin register and one on the next edge.
  always_ff @(posedge clk) begin
    if (reset | reset_early)
      iss_ready <= 1'b0;
    else
      iss_ready <= (occupancy_next <= POINTER_W'(DEPTH - 2));
  end

  // Entries
  logic [ENTRY_W-1:0] new_entry;
  logic [ENTRY_W-1:0] entries [DEPTH];

  assign new_entry = {issue_mode == 2'b01, issue_count, issue_base, sigma_mantissa_copy,
                      sigma_exponent_copy, sigma_limit[6:0], sigma_mantissa_copy == 16'd0};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (tail[INDEX_W-1:0] == INDEX_W'(e))) | reset),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= new_entry;
    end

    assign entries[e] = value;
  end

  // Read ports
  logic [ENTRY_W-1:0] writer_entry;
  logic [ENTRY_W-1:0] head_entry;

  assign writer_entry = entries[writer[INDEX_W-1:0]];
  assign head_entry = entries[head[INDEX_W-1:0]];

  assign writer_entries = 4'(tail - writer);
  assign writer_chol = writer_entry[48];
  assign writer_count = writer_entry[47:40];
  assign writer_sigma_limit = writer_entry[7:1];
  assign writer_sigma_zero = writer_entry[0];

  assign head_valid = (tail != head);
  assign head_chol = head_entry[48];
  assign head_count = head_entry[47:40];
  assign head_base = head_entry[39:30];
  assign head_sigma_mantissa = head_entry[29:14];
  assign head_sigma_exponent = head_entry[13:8];

endmodule
