// Rotating datapath of a tile: r' = c r + conj(s) x and x' = c x - s r on one
// stored entry per context. The rotation is Booth-recoded first, then four
// stages form the carry-save products, the sums, the rounding quotient and
// the rounded result. The D entries circulate in a ring whose last four
// places are those stages, so an entry is back D cycles after it was read.
module qrd_rotator
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   valid,
  input  logic                   first,
  input  logic                   rotation_valid,
  input  logic [ROT_W-1:0]       c,
  input  logic [ROT_W-1:0]       s_re,
  input  logic [ROT_W-1:0]       s_im,
  input  logic [ROT_SHIFT_W-1:0] k,
  input  logic                   hold,
  input  logic [ENTRY_W-1:0]     entry,
  output logic [ENTRY_W-1:0]     entry_next,
  output logic [ENTRY_W-1:0]     stored
);

  localparam int DIGITS = ROT_W / 2;
  localparam int SUM_W = 40;
  localparam int LOW_W = 20;
  localparam int HIGH_W = SUM_W - LOW_W;
  localparam int TERMS = 3;
  localparam int OUTPUTS = 4;
  localparam int ROWS = TERMS * DIGITS + 1;
  localparam int CARRY_ROWS = 4;
  localparam int RING = INTERLEAVE - 3;
  localparam logic [SUM_W-1:0] OFFSET = SUM_W'(booth_offset(WORD_W, DIGITS) * TERMS);

  function automatic logic [ROWS*SUM_W-1:0] product_live();
    logic [ROWS*SUM_W-1:0] live;
    for (int t = 0; t < TERMS; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        live[(t*DIGITS+i)*SUM_W +: SUM_W] = SUM_W'(booth_row_live(WORD_W, i));
      end
    end
    live[(ROWS-1)*SUM_W +: SUM_W] = OFFSET | (SUM_W'(3) << (2 * DIGITS - 2));
    return live;
  endfunction

  localparam logic [ROWS*SUM_W-1:0] PRODUCT_LIVE = product_live();

  // Output order: stored re, stored im, entry re, entry im
  localparam int STORED_RE = 0;
  localparam int STORED_IM = 1;
  localparam int ENTRY_RE = 2;
  localparam int ENTRY_IM = 3;

  logic e_clk;
  logic m1_clk;
  logic m2_clk;
  logic m3_clk;

  // Recoding stage
  logic [DIGITS-1:0] c_negative;
  logic [DIGITS-1:0] c_one;
  logic [DIGITS-1:0] c_two;
  logic [DIGITS-1:0] s_re_negative;
  logic [DIGITS-1:0] s_re_one;
  logic [DIGITS-1:0] s_re_two;
  logic [DIGITS-1:0] s_im_negative;
  logic [DIGITS-1:0] s_im_one;
  logic [DIGITS-1:0] s_im_two;
  logic e_valid;
  logic e_first;
  logic e_update;
  logic [ROT_SHIFT_W-1:0] e_k;
  logic [ENTRY_W-1:0] e_entry;
  logic [DIGITS-1:0] e_c_negative;
  logic [DIGITS-1:0] e_c_one;
  logic [DIGITS-1:0] e_c_two;
  logic [DIGITS-1:0] e_s_re_negative;
  logic [DIGITS-1:0] e_s_re_one;
  logic [DIGITS-1:0] e_s_re_two;
  logic [DIGITS-1:0] e_s_im_negative;
  logic [DIGITS-1:0] e_s_im_one;
  logic [DIGITS-1:0] e_s_im_two;

  // Products
  logic [RING-1:0][ENTRY_W-1:0] ring;
  logic [ENTRY_W-1:0] current;
  logic [WORD_W-1:0] r_re;
  logic [WORD_W-1:0] r_im;
  logic [WORD_W-1:0] x_re;
  logic [WORD_W-1:0] x_im;
  logic [WORD_W-1:0] multiplicand [OUTPUTS][TERMS];
  logic [DIGITS-1:0] term_negative [OUTPUTS][TERMS];
  logic [DIGITS-1:0] term_one [OUTPUTS][TERMS];
  logic [DIGITS-1:0] term_two [OUTPUTS][TERMS];
  logic m1_valid;
  logic m1_update;
  logic [ROT_SHIFT_W-1:0] m1_k;
  logic [ENTRY_W-1:0] m1_stored;

  // Sums, rounding quotients and results
  logic m2_valid;
  logic m2_update;
  logic [ROT_SHIFT_W-1:0] m2_k;
  logic [ENTRY_W-1:0] m2_stored;
  logic m3_update;
  logic [ENTRY_W-1:0] m3_stored;
  logic [WORD_W-1:0] rounded [OUTPUTS];

  // Recoding of the rotation
  qrd_booth_encoder #(.WIDTH(ROT_W)) u_encode_c (
    .multiplier     (c),
    .digit_negative (c_negative),
    .digit_one      (c_one),
    .digit_two      (c_two)
  );

  qrd_booth_encoder #(.WIDTH(ROT_W)) u_encode_s_re (
    .multiplier     (s_re),
    .digit_negative (s_re_negative),
    .digit_one      (s_re_one),
    .digit_two      (s_re_two)
  );

  qrd_booth_encoder #(.WIDTH(ROT_W)) u_encode_s_im (
    .multiplier     (s_im),
    .digit_negative (s_im_negative),
    .digit_one      (s_im_one),
    .digit_two      (s_im_two)
  );

  qrd_clock_gate u_gate_e (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (test_enable),
    .gated_clk   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_entry <= entry;
    e_c_negative <= c_negative;
    e_c_one <= c_one;
    e_c_two <= c_two;
    e_s_re_negative <= s_re_negative;
    e_s_re_one <= s_re_one;
    e_s_re_two <= s_re_two;
    e_s_im_negative <= s_im_negative;
    e_s_im_one <= s_im_one;
    e_s_im_two <= s_im_two;
  end

  // Control beside the stages. A row without a valid rotation keeps its entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_update <= 1'b0;
      m1_valid <= 1'b0;
      m1_update <= 1'b0;
      m2_valid <= 1'b0;
      m2_update <= 1'b0;
      m3_update <= 1'b0;
    end else begin
      e_valid <= valid;
      e_update <= valid & rotation_valid & ~hold;
      m1_valid <= e_valid;
      m1_update <= e_update;
      m2_valid <= m1_valid;
      m2_update <= m1_update;
      m3_update <= m2_update;
    end
  end

  always_ff @(posedge clk) begin
    e_first <= first;
    e_k <= k;
    m1_k <= e_k;
    m2_k <= m1_k;
  end

  // Operands. A negated term flips the sign of every Booth digit.
  assign current = (e_valid & e_first) ? '0 : ring[RING-1];
  assign r_re = current[WORD_W-1:0];
  assign r_im = current[ENTRY_W-1:WORD_W];
  assign x_re = e_entry[WORD_W-1:0];
  assign x_im = e_entry[ENTRY_W-1:WORD_W];

  always_comb begin
    multiplicand[STORED_RE][0] = r_re;
    term_negative[STORED_RE][0] = e_c_negative;
    term_one[STORED_RE][0] = e_c_one;
    term_two[STORED_RE][0] = e_c_two;
    multiplicand[STORED_RE][1] = x_re;
    term_negative[STORED_RE][1] = e_s_re_negative;
    term_one[STORED_RE][1] = e_s_re_one;
    term_two[STORED_RE][1] = e_s_re_two;
    multiplicand[STORED_RE][2] = x_im;
    term_negative[STORED_RE][2] = e_s_im_negative;
    term_one[STORED_RE][2] = e_s_im_one;
    term_two[STORED_RE][2] = e_s_im_two;

    multiplicand[STORED_IM][0] = r_im;
    term_negative[STORED_IM][0] = e_c_negative;
    term_one[STORED_IM][0] = e_c_one;
    term_two[STORED_IM][0] = e_c_two;
    multiplicand[STORED_IM][1] = x_im;
    term_negative[STORED_IM][1] = e_s_re_negative;
    term_one[STORED_IM][1] = e_s_re_one;
    term_two[STORED_IM][1] = e_s_re_two;
    multiplicand[STORED_IM][2] = x_re;
    term_negative[STORED_IM][2] = ~e_s_im_negative;
    term_one[STORED_IM][2] = e_s_im_one;
    term_two[STORED_IM][2] = e_s_im_two;

    multiplicand[ENTRY_RE][0] = x_re;
    term_negative[ENTRY_RE][0] = e_c_negative;
    term_one[ENTRY_RE][0] = e_c_one;
    term_two[ENTRY_RE][0] = e_c_two;
    multiplicand[ENTRY_RE][1] = r_re;
    term_negative[ENTRY_RE][1] = ~e_s_re_negative;
    term_one[ENTRY_RE][1] = e_s_re_one;
    term_two[ENTRY_RE][1] = e_s_re_two;
    multiplicand[ENTRY_RE][2] = r_im;
    term_negative[ENTRY_RE][2] = e_s_im_negative;
    term_one[ENTRY_RE][2] = e_s_im_one;
    term_two[ENTRY_RE][2] = e_s_im_two;

    multiplicand[ENTRY_IM][0] = x_im;
    term_negative[ENTRY_IM][0] = e_c_negative;
    term_one[ENTRY_IM][0] = e_c_one;
    term_two[ENTRY_IM][0] = e_c_two;
    multiplicand[ENTRY_IM][1] = r_im;
    term_negative[ENTRY_IM][1] = ~e_s_re_negative;
    term_one[ENTRY_IM][1] = e_s_re_one;
    term_two[ENTRY_IM][1] = e_s_re_two;
    multiplicand[ENTRY_IM][2] = r_re;
    term_negative[ENTRY_IM][2] = ~e_s_im_negative;
    term_one[ENTRY_IM][2] = e_s_im_one;
    term_two[ENTRY_IM][2] = e_s_im_two;
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_sum
    logic [ROWS-1:0][SUM_W-1:0] rows;
    logic [TERMS-1:0] last_negative;
    logic [1:0] negative_count;
    logic [CARRY_ROWS-1:0][SUM_W-1:0] reduced;
    logic [CARRY_ROWS-1:0][SUM_W-1:0] m1_rows;
    logic [1:0][SUM_W-1:0] pair;
    logic [LOW_W:0] low;
    logic [HIGH_W-1:0] high;
    logic [HIGH_W-1:0] high_carry;
    logic [LOW_W:0] m2_low;
    logic [HIGH_W-1:0] m2_high;
    logic [HIGH_W-1:0] m2_high_carry;
    logic [SUM_W-1:0] sum;
    logic [WORD_W-1:0] quotient;
    logic fits;
    logic negative;
    logic increment;
    logic [WORD_W-1:0] m3_quotient;
    logic m3_fits;
    logic m3_negative;
    logic m3_increment;

    // Partial products, reduced to four rows
    for (genvar t = 0; t < TERMS; t++) begin : term
      qrd_booth_rows #(
        .MULTIPLICAND_W (WORD_W),
        .DIGITS         (DIGITS),
        .WIDTH          (SUM_W)
      ) u_rows (
        .multiplicand   (multiplicand[o][t]),
        .digit_negative (term_negative[o][t]),
        .digit_one      (term_one[o][t]),
        .digit_two      (term_two[o][t]),
        .rows           (rows[t*DIGITS+DIGITS-1:t*DIGITS]),
        .last_negative  (last_negative[t])
      );
    end

    // The three last negation carries share the constant row as a 2-bit count
    assign negative_count = {1'b0, last_negative[0]} + {1'b0, last_negative[1]} + {1'b0, last_negative[2]};
    assign rows[ROWS-1] = OFFSET | (SUM_W'(negative_count) << (2 * DIGITS - 2));

    qrd_dadda_tree #(
      .IN_ROWS  (ROWS),
      .OUT_ROWS (CARRY_ROWS),
      .WIDTH    (SUM_W),
      .LIVE     (PRODUCT_LIVE)
    ) u_m1_tree (
      .rows_in  (rows),
      .rows_out (reduced)
    );

    always_ff @(posedge m1_clk) begin
      m1_rows <= reduced;
    end

    // Two rows, then the low half of the sum and both high halves
    qrd_dadda_tree #(
      .IN_ROWS  (CARRY_ROWS),
      .OUT_ROWS (2),
      .WIDTH    (SUM_W)
    ) u_m2_tree (
      .rows_in  (m1_rows),
      .rows_out (pair)
    );

    qrd_split_adder #(
      .WIDTH (SUM_W),
      .LOW_W (LOW_W)
    ) u_m2_adder (
      .a          (pair[0]),
      .b          (pair[1]),
      .low        (low),
      .high       (high),
      .high_carry (high_carry)
    );

    always_ff @(posedge m2_clk) begin
      m2_low <= low;
      m2_high <= high;
      m2_high_carry <= high_carry;
    end

    // Rounding at 16 - k
    assign sum = {m2_low[LOW_W] ? m2_high_carry : m2_high, m2_low[LOW_W-1:0]};

    qrd_round_prepare #(
      .IN_W      (SUM_W),
      .OUT_W     (WORD_W),
      .SHIFT_MIN (1),
      .OFFSET_W  (ROT_SHIFT_W)
    ) u_round_prepare (
      .value        (sum),
      .shift_offset (~m2_k),
      .quotient     (quotient),
      .fits         (fits),
      .negative     (negative),
      .increment    (increment)
    );

    always_ff @(posedge m3_clk) begin
      m3_quotient <= quotient;
      m3_fits <= fits;
      m3_negative <= negative;
      m3_increment <= increment;
    end

    qrd_round_finish #(
      .OUT_W (WORD_W)
    ) u_round_finish (
      .quotient  (m3_quotient),
      .fits      (m3_fits),
      .negative  (m3_negative),
      .increment (m3_increment),
      .result    (rounded[o])
    );
  end

  // Pipeline clock gates
  qrd_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (e_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (m1_clk)
  );

  qrd_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (m2_clk)
  );

  qrd_clock_gate u_gate_m3 (
    .clk         (clk),
    .enable      (m2_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (m3_clk)
  );

  // Ring places that travel with the pipeline
  always_ff @(posedge clk) begin
    m1_stored <= current;
    m2_stored <= m1_stored;
    m3_stored <= m2_stored;
  end

  // Ring places between the update and the next read
  always_ff @(posedge clk) begin
    ring[0] <= m3_update ? {rounded[STORED_IM], rounded[STORED_RE]} : m3_stored;
    for (int m = 1; m < RING; m++) begin
      ring[m] <= ring[m-1];
    end
  end

  assign entry_next = {rounded[ENTRY_IM], rounded[ENTRY_RE]};
  assign stored = ring[0];

endmodule
