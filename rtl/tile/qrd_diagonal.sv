// Rotation generator of a diagonal tile. In QR mode it accumulates the row
// energy, takes its reciprocal square root from the table and forms c, s and
// the new r with it, c from the stored root mantissa. In Cholesky mode it
// keeps the pivot's reciprocal square root and forms the multipliers of the
// later rows. The context state sits in rings of D registers whose loops
// close in two stages (energy), one (pivot gain) and four (root mantissa and
// its shift, read for c and written with r after the products), so the table
// lookup between them is in no loop.
module qrd_diagonal
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   valid,
  input  logic                   mode,
  input  logic                   first,
  input  logic                   unit,
  input  logic [ENTRY_W-1:0]     entry,
  input  logic [ENTRY_W-1:0]     square_entry,
  input  logic [ENTRY_W-1:0]     product_entry,
  output logic                   rotation_valid,
  output logic [ROT_W-1:0]       rotation_c,
  output logic [ROT_W-1:0]       rotation_s_re,
  output logic [ROT_W-1:0]       rotation_s_im,
  output logic [ROT_SHIFT_W-1:0] rotation_k,
  output logic                   rotation_hold,
  output logic [WORD_W-1:0]      diagonal_entry
);

  localparam int STAGES = ROTATION_LATENCY - 1;
  localparam int SUM_W = 44;
  localparam int ENERGY_LOW_W = 22;
  localparam int SQUARE_DIGITS = WORD_W / 2;
  localparam int SQUARE_ROWS = 2 * SQUARE_DIGITS + 1;
  localparam logic [SUM_W-1:0] SQUARE_OFFSET = SUM_W'(booth_offset(WORD_W, SQUARE_DIGITS) * 2);
  localparam int PAIRS = 22;
  localparam int SLOPE_W = 21;
  localparam int STATE_W = GAIN_W + GAIN_SHIFT_W + 1;
  localparam int GAIN_DIGITS = 10;
  localparam int PRODUCT_W = 40;
  localparam int PRODUCT_LOW_W = 20;
  localparam int ROOT_IN_W = MANTISSA_W + 1;
  localparam int ROOT_W = 43;
  localparam int ROOT_LOW_W = 22;
  localparam int ROOT_MANTISSA_SHIFT = 20;
  localparam int ROOT_MANTISSA_W = 19;
  localparam int C_SHIFT_MIN = 18;
  localparam logic [PRODUCT_W-1:0] PRODUCT_OFFSET = PRODUCT_W'(booth_offset(WORD_W, GAIN_DIGITS));
  localparam logic [ROOT_W-1:0] ROOT_OFFSET = ROOT_W'(booth_offset(ROOT_IN_W, GAIN_DIGITS));
  localparam int RESULT_TAP = 5;

  // Bits of the reduction inputs that can be nonzero
  function automatic logic [SQUARE_ROWS*SUM_W-1:0] square_live();
    logic [SQUARE_ROWS*SUM_W-1:0] live;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < SQUARE_DIGITS; i++) begin
        live[(t*SQUARE_DIGITS+i)*SUM_W +: SUM_W] = SUM_W'(booth_row_live(WORD_W, i));
      end
    end
    live[(SQUARE_ROWS-1)*SUM_W +: SUM_W] = SQUARE_OFFSET | (SUM_W'(3) << (2 * SQUARE_DIGITS - 2));
    return live;
  endfunction

  function automatic logic [(TABLE_FRACTION_W+1)*SLOPE_W-1:0] slope_live();
    logic [(TABLE_FRACTION_W+1)*SLOPE_W-1:0] live;
    for (int j = 0; j < TABLE_FRACTION_W; j++) begin
      live[j*SLOPE_W +: SLOPE_W] = SLOPE_W'({TABLE_SLOPE_W{1'b1}}) << j;
    end
    live[TABLE_FRACTION_W*SLOPE_W +: SLOPE_W] = SLOPE_W'(512);
    return live;
  endfunction

  function automatic logic [(GAIN_DIGITS+1)*PRODUCT_W-1:0] product_live();
    logic [(GAIN_DIGITS+1)*PRODUCT_W-1:0] live;
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      live[i*PRODUCT_W +: PRODUCT_W] = PRODUCT_W'(booth_row_live(WORD_W, i));
    end
    live[GAIN_DIGITS*PRODUCT_W +: PRODUCT_W] = PRODUCT_OFFSET | (PRODUCT_W'(1) << (2 * GAIN_DIGITS - 2));
    return live;
  endfunction

  function automatic logic [(GAIN_DIGITS+1)*ROOT_W-1:0] root_live();
    logic [(GAIN_DIGITS+1)*ROOT_W-1:0] live;
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      live[i*ROOT_W +: ROOT_W] = ROOT_W'(booth_row_live(ROOT_IN_W, i));
    end
    live[GAIN_DIGITS*ROOT_W +: ROOT_W] = ROOT_OFFSET | (ROOT_W'(1) << (2 * GAIN_DIGITS - 2));
    return live;
  endfunction

  // Row flags per stage, bit s - 1 for stage s
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_cholesky;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_unit;
  logic [STAGES-1:0] stage_zero;
  logic [STAGES-1:0] stage_positive;

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;
  logic s9_clk;
  logic s10_clk;

  // Stage 1: recoding of the row entry for its squares
  logic [WORD_W-1:0] x_re;
  logic [WORD_W-1:0] x_im;
  logic [SQUARE_DIGITS-1:0] re_negative;
  logic [SQUARE_DIGITS-1:0] re_one;
  logic [SQUARE_DIGITS-1:0] re_two;
  logic [SQUARE_DIGITS-1:0] im_negative;
  logic [SQUARE_DIGITS-1:0] im_one;
  logic [SQUARE_DIGITS-1:0] im_two;
  logic [SQUARE_DIGITS-1:0] s1_re_negative;
  logic [SQUARE_DIGITS-1:0] s1_re_one;
  logic [SQUARE_DIGITS-1:0] s1_re_two;
  logic [SQUARE_DIGITS-1:0] s1_im_negative;
  logic [SQUARE_DIGITS-1:0] s1_im_one;
  logic [SQUARE_DIGITS-1:0] s1_im_two;

  // Stage 2: squares as four rows, or the pivot
  logic [SQUARE_ROWS-1:0][SUM_W-1:0] square_rows;
  logic re_last_negative;
  logic im_last_negative;
  logic [3:0][SUM_W-1:0] square_sum;
  logic [3:0][SUM_W-1:0] s2_rows;

  // Stages 3 and 4: energy ring
  logic [INTERLEAVE-1:0][ENERGY_W-1:0] energy;
  logic [ENERGY_W-1:0] energy_old;
  logic [4:0][SUM_W-1:0] energy_rows;
  logic [1:0][SUM_W-1:0] energy_pair;
  logic [ENERGY_LOW_W:0] energy_low;
  logic [SUM_W-ENERGY_LOW_W-1:0] energy_high;
  logic [SUM_W-ENERGY_LOW_W-1:0] energy_high_carry;
  logic [ENERGY_LOW_W:0] s3_low;
  logic [SUM_W-ENERGY_LOW_W-1:0] s3_high;
  logic [SUM_W-ENERGY_LOW_W-1:0] s3_high_carry;
  logic [SUM_W-1:0] energy_new;
  logic [PAIRS-1:0] pair_set;
  logic [31:0] pair_bits;
  logic [4:0] leading_pairs;
  logic [4:0] s4_leading_pairs;

  // Stage 5: normalization and table
  logic [MANTISSA_W-1:0] mantissa;
  logic [GAIN_W-1:0] table_base;
  logic [TABLE_SLOPE_W-1:0] table_slope;
  logic [GAIN_W-1:0] s5_base;
  logic [TABLE_SLOPE_W-1:0] s5_slope;
  logic [TABLE_FRACTION_W-1:0] s5_fraction;
  logic [MANTISSA_W-1:0] s5_mantissa;
  logic [GAIN_SHIFT_W-1:0] s5_shift;

  // Stage 6: slope times fraction
  logic [TABLE_FRACTION_W:0][SLOPE_W-1:0] slope_rows;
  logic [1:0][SLOPE_W-1:0] slope_pair;
  logic [TABLE_FRACTION_W:0] low_sum;
  logic [SLOPE_W-TABLE_FRACTION_W-1:0] s6_high_a;
  logic [SLOPE_W-TABLE_FRACTION_W-1:0] s6_high_b;
  logic s6_low_carry;
  logic [GAIN_W-1:0] s6_base;
  logic [MANTISSA_W-1:0] s6_mantissa;
  logic [GAIN_SHIFT_W-1:0] s6_shift;

  // Stage 7: gain and the pivot ring
  logic [GAIN_W-1:0] high_a;
  logic [GAIN_W-1:0] high_b;
  logic [GAIN_W-1:0] gain_sum;
  logic [GAIN_W-2:0] gain_majority;
  logic [GAIN_W-1:0] gain_carry;
  logic low_borrow;
  logic [GAIN_W-1:0] gain_fresh;
  logic gain_carry_unused;
  logic [INTERLEAVE-1:0][STATE_W-1:0] pivot;
  logic pivot_write;
  logic pivot_valid_next;
  logic [MANTISSA_W-1:0] s7_mantissa;

  // Stage 8: products with the gain, three rows each
  logic [GAIN_W-1:0] gain;
  logic [GAIN_SHIFT_W-1:0] gain_shift;
  logic gain_valid;
  logic [ROOT_MANTISSA_W-1:0] root_mantissa_old;
  logic [GAIN_SHIFT_W-1:0] root_shift_old;
  logic [ROOT_IN_W-1:0] root_operand;
  logic [GAIN_DIGITS-1:0] gain_negative;
  logic [GAIN_DIGITS-1:0] gain_one;
  logic [GAIN_DIGITS-1:0] gain_two;
  logic [GAIN_DIGITS:0][PRODUCT_W-1:0] c_rows;
  logic [GAIN_DIGITS:0][PRODUCT_W-1:0] s_re_rows;
  logic [GAIN_DIGITS:0][PRODUCT_W-1:0] s_im_rows;
  logic [GAIN_DIGITS:0][ROOT_W-1:0] root_rows;
  logic c_last_negative;
  logic s_re_last_negative;
  logic s_im_last_negative;
  logic root_last_negative;
  logic [2:0][PRODUCT_W-1:0] c_three;
  logic [2:0][PRODUCT_W-1:0] s_re_three;
  logic [2:0][PRODUCT_W-1:0] s_im_three;
  logic [2:0][ROOT_W-1:0] root_three;
  logic [2:0][PRODUCT_W-1:0] s8_c_three;
  logic [2:0][PRODUCT_W-1:0] s8_s_re_three;
  logic [2:0][PRODUCT_W-1:0] s8_s_im_three;
  logic [2:0][ROOT_W-1:0] s8_root_three;
  logic [GAIN_SHIFT_W-1:0] s8_c_offset;
  logic [GAIN_SHIFT_W-1:0] s8_s_offset;
  logic [GAIN_SHIFT_W-1:0] s8_root_offset;
  logic [GAIN_W-1:0] s8_pivot_s;
  logic [ROT_SHIFT_W-1:0] s8_pivot_k;
  logic s8_gain_valid;

  // Stage 9: low sums and both high sums
  logic [1:0][PRODUCT_W-1:0] c_pair;
  logic [1:0][PRODUCT_W-1:0] s_re_pair;
  logic [1:0][PRODUCT_W-1:0] s_im_pair;
  logic [1:0][ROOT_W-1:0] root_pair;
  logic [PRODUCT_LOW_W:0] c_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] c_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] c_high_carry;
  logic [PRODUCT_LOW_W:0] s_re_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s_re_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s_re_high_carry;
  logic [PRODUCT_LOW_W:0] s_im_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s_im_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s_im_high_carry;
  logic [ROOT_LOW_W:0] root_low;
  logic [ROOT_W-ROOT_LOW_W-1:0] root_high;
  logic [ROOT_W-ROOT_LOW_W-1:0] root_high_carry;
  logic [PRODUCT_LOW_W:0] s9_c_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_c_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_c_high_carry;
  logic [PRODUCT_LOW_W:0] s9_s_re_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_s_re_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_s_re_high_carry;
  logic [PRODUCT_LOW_W:0] s9_s_im_low;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_s_im_high;
  logic [PRODUCT_W-PRODUCT_LOW_W-1:0] s9_s_im_high_carry;
  logic [ROOT_LOW_W:0] s9_root_low;
  logic [ROOT_W-ROOT_LOW_W-1:0] s9_root_high;
  logic [ROOT_W-ROOT_LOW_W-1:0] s9_root_high_carry;
  logic [GAIN_SHIFT_W-1:0] s9_c_offset;
  logic [GAIN_SHIFT_W-1:0] s9_s_offset;
  logic [GAIN_SHIFT_W-1:0] s9_root_offset;
  logic [GAIN_W-1:0] s9_pivot_s;
  logic [ROT_SHIFT_W-1:0] s9_pivot_k;
  logic s9_gain_valid;

  // Stage 10: rounding quotients
  logic [PRODUCT_W-1:0] c_sum;
  logic [PRODUCT_W-1:0] s_re_sum;
  logic [PRODUCT_W-1:0] s_im_sum;
  logic [ROOT_W-1:0] root_sum;
  logic [ROT_W-1:0] c_quotient;
  logic c_fits;
  logic c_negative;
  logic c_increment;
  logic [ROT_W-1:0] s_re_quotient;
  logic s_re_fits;
  logic s_re_negative;
  logic s_re_increment;
  logic [ROT_W-1:0] s_im_quotient;
  logic s_im_fits;
  logic s_im_negative;
  logic s_im_increment;
  logic [WORD_W-1:0] root_quotient;
  logic root_fits;
  logic root_negative;
  logic root_increment;
  logic [ROT_W-1:0] s10_c_quotient;
  logic s10_c_fits;
  logic s10_c_negative;
  logic s10_c_increment;
  logic [ROT_W-1:0] s10_s_re_quotient;
  logic s10_s_re_fits;
  logic s10_s_re_negative;
  logic s10_s_re_increment;
  logic [ROT_W-1:0] s10_s_im_quotient;
  logic s10_s_im_fits;
  logic s10_s_im_negative;
  logic s10_s_im_increment;
  logic [WORD_W-1:0] s10_root_quotient;
  logic s10_root_fits;
  logic s10_root_negative;
  logic s10_root_increment;
  logic [ROOT_MANTISSA_W-1:0] root_mantissa_rounded;
  logic [ROOT_MANTISSA_W-1:0] s10_root_mantissa;
  logic [GAIN_SHIFT_W-1:0] s10_root_shift;
  logic [GAIN_W-1:0] s10_pivot_s;
  logic [ROT_SHIFT_W-1:0] s10_pivot_k;
  logic s10_gain_valid;

  // Stage 11: rotation, and the r and root mantissa rings
  logic [ROT_W-1:0] c_rounded;
  logic [ROT_W-1:0] s_re_rounded;
  logic [ROT_W-1:0] s_im_rounded;
  logic [WORD_W-1:0] root_rounded;
  logic [INTERLEAVE-1:0][WORD_W-1:0] root;
  logic [WORD_W-1:0] root_next;
  logic [INTERLEAVE-1:0][ROOT_MANTISSA_W-1:0] root_mantissa;
  logic [INTERLEAVE-1:0][GAIN_SHIFT_W-1:0] root_shift;
  logic [ROOT_MANTISSA_W-1:0] root_mantissa_next;
  logic [GAIN_SHIFT_W-1:0] root_shift_next;

  // Flags
  assign x_re = entry[WORD_W-1:0];
  assign x_im = entry[ENTRY_W-1:WORD_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_cholesky <= {stage_cholesky[STAGES-2:0], mode};
    stage_first <= {stage_first[STAGES-2:0], first};
    stage_unit <= {stage_unit[STAGES-2:0], unit};
    stage_zero <= {stage_zero[STAGES-2:0], ~(|entry)};
    stage_positive <= {stage_positive[STAGES-2:0], ~x_re[WORD_W-1] & (|x_re)};
  end

  // Stage 1
  qrd_booth_encoder #(.WIDTH(WORD_W)) u_encode_re (
    .multiplier     (x_re),
    .digit_negative (re_negative),
    .digit_one      (re_one),
    .digit_two      (re_two)
  );

  qrd_booth_encoder #(.WIDTH(WORD_W)) u_encode_im (
    .multiplier     (x_im),
    .digit_negative (im_negative),
    .digit_one      (im_one),
    .digit_two      (im_two)
  );

  qrd_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_re_negative <= re_negative;
    s1_re_one <= re_one;
    s1_re_two <= re_two;
    s1_im_negative <= im_negative;
    s1_im_one <= im_one;
    s1_im_two <= im_two;
  end

  // Stage 2
  qrd_booth_rows #(
    .MULTIPLICAND_W (WORD_W),
    .DIGITS         (SQUARE_DIGITS),
    .WIDTH          (SUM_W)
  ) u_square_re (
    .multiplicand   (square_entry[WORD_W-1:0]),
    .digit_negative (s1_re_negative),
    .digit_one      (s1_re_one),
    .digit_two      (s1_re_two),
    .rows           (square_rows[SQUARE_DIGITS-1:0]),
    .last_negative  (re_last_negative)
  );

  qrd_booth_rows #(
    .MULTIPLICAND_W (WORD_W),
    .DIGITS         (SQUARE_DIGITS),
    .WIDTH          (SUM_W)
  ) u_square_im (
    .multiplicand   (square_entry[ENTRY_W-1:WORD_W]),
    .digit_negative (s1_im_negative),
    .digit_one      (s1_im_one),
    .digit_two      (s1_im_two),
    .rows           (square_rows[2*SQUARE_DIGITS-1:SQUARE_DIGITS]),
    .last_negative  (im_last_negative)
  );

  assign square_rows[SQUARE_ROWS-1] = SQUARE_OFFSET | (SUM_W'({1'b0, re_last_negative} + {1'b0, im_last_negative}) << (2 * SQUARE_DIGITS - 2));

  qrd_dadda_tree #(
    .IN_ROWS  (SQUARE_ROWS),
    .OUT_ROWS (4),
    .WIDTH    (SUM_W),
    .LIVE     (square_live())
  ) u_square_tree (
    .rows_in  (square_rows),
    .rows_out (square_sum)
  );

  qrd_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (stage_valid[0] | rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  // The Cholesky pivot takes the place of the squares so that it reaches
  // the reciprocal square root through the energy register
  always_ff @(posedge s2_clk) begin
    if (stage_cholesky[0]) begin
      s2_rows <= {{3{SUM_W'(0)}}, SUM_W'(square_entry[WORD_W-1:0] & {WORD_W{stage_positive[0]}})};
    end else begin
      s2_rows <= square_sum;
    end
  end

  // Stage 3: energy sum, split for the next stage
  assign energy_old = (stage_first[1] | stage_cholesky[1]) ? '0 : energy[INTERLEAVE-2];
  assign energy_rows = {s2_rows, SUM_W'(energy_old)};

  qrd_dadda_tree #(
    .IN_ROWS  (5),
    .OUT_ROWS (2),
    .WIDTH    (SUM_W)
  ) u_energy_tree (
    .rows_in  (energy_rows),
    .rows_out (energy_pair)
  );

  qrd_split_adder #(
    .WIDTH (SUM_W),
    .LOW_W (ENERGY_LOW_W)
  ) u_energy_adder (
    .a          (energy_pair[0]),
    .b          (energy_pair[1]),
    .low        (energy_low),
    .high       (energy_high),
    .high_carry (energy_high_carry)
  );

  qrd_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (stage_valid[1] | rst),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_low <= energy_low;
    s3_high <= energy_high;
    s3_high_carry <= energy_high_carry;
  end

  // Stage 4: new energy into the ring, and its leading zero bit pairs
  assign energy_new = {s3_low[ENERGY_LOW_W] ? s3_high_carry : s3_high, s3_low[ENERGY_LOW_W-1:0]};

  always_ff @(posedge clk) begin
    energy[0] <= stage_valid[2] ? energy_new[ENERGY_W-1:0] : energy[INTERLEAVE-1];
    for (int m = 1; m < INTERLEAVE; m++) begin
      energy[m] <= energy[m-1];
    end
  end

  for (genvar p = 0; p < PAIRS - 1; p++) begin : pair
    assign pair_set[p] = energy_new[2*p+1] | energy_new[2*p];
  end
  assign pair_set[PAIRS-1] = energy_new[ENERGY_W-1];
  assign pair_bits = {pair_set, {(32-PAIRS){1'b0}}};

  always_comb begin
    logic [31:0] any;
    logic [4:0] count [32];
    for (int g = 0; g < 32; g++) begin
      any[g] = pair_bits[g];
      count[g] = '0;
    end
    for (int l = 1; l <= 5; l++) begin
      for (int g = 0; g < (32 >> l); g++) begin
        count[g] = any[2*g+1] ? count[2*g+1] : (count[2*g] | 5'(1 << (l - 1)));
        any[g] = any[2*g+1] | any[2*g];
      end
    end
    leading_pairs = count[0];
  end

  always_ff @(posedge clk) begin
    s4_leading_pairs <= leading_pairs;
  end

  // Stage 5
  assign mantissa = MANTISSA_W'((SUM_W'(energy[0]) << {s4_leading_pairs, 1'b0}) >> (SUM_W - MANTISSA_W));

  qrd_rsqrt_table u_table (
    .index (mantissa[MANTISSA_W-1:MANTISSA_W-TABLE_INDEX_W]),
    .base  (table_base),
    .slope (table_slope)
  );

  qrd_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (stage_valid[3] | rst),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_base <= table_base;
    s5_slope <= table_slope;
    s5_fraction <= mantissa[MANTISSA_W-TABLE_INDEX_W-1:MANTISSA_W-TABLE_INDEX_W-TABLE_FRACTION_W];
    s5_mantissa <= mantissa;
    s5_shift <= GAIN_SHIFT_W'(PAIRS - 1) - s4_leading_pairs;
  end

  // Stage 6: slope times fraction plus the rounding half, as two rows and
  // the carry out of their low ten bits
  for (genvar j = 0; j < TABLE_FRACTION_W; j++) begin : slope_row
    assign slope_rows[j] = SLOPE_W'(s5_slope & {TABLE_SLOPE_W{s5_fraction[j]}}) << j;
  end
  assign slope_rows[TABLE_FRACTION_W] = SLOPE_W'(512);

  qrd_dadda_tree #(
    .IN_ROWS  (TABLE_FRACTION_W + 1),
    .OUT_ROWS (2),
    .WIDTH    (SLOPE_W),
    .LIVE     (slope_live())
  ) u_slope_tree (
    .rows_in  (slope_rows),
    .rows_out (slope_pair)
  );

  assign low_sum = {1'b0, slope_pair[0][TABLE_FRACTION_W-1:0]} + {1'b0, slope_pair[1][TABLE_FRACTION_W-1:0]};

  qrd_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (stage_valid[4] | rst),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_high_a <= slope_pair[0][SLOPE_W-1:TABLE_FRACTION_W];
    s6_high_b <= slope_pair[1][SLOPE_W-1:TABLE_FRACTION_W];
    s6_low_carry <= low_sum[TABLE_FRACTION_W];
    s6_base <= s5_base;
    s6_mantissa <= s5_mantissa;
    s6_shift <= s5_shift;
  end

  // Stage 7: gain = T - floor((a + b) / 1024), written as
  // T + ~a_hi + ~b_hi + ~carry + 1 with one carry-save level. The free low
  // bit of the carry row takes ~carry and the adder's carry input the 1.
  assign high_a = ~GAIN_W'(s6_high_a);
  assign high_b = ~GAIN_W'(s6_high_b);
  assign gain_sum = s6_base ^ high_a ^ high_b;
  assign gain_majority = (s6_base[GAIN_W-2:0] & high_a[GAIN_W-2:0]) | (s6_base[GAIN_W-2:0] & high_b[GAIN_W-2:0]) | (high_a[GAIN_W-2:0] & high_b[GAIN_W-2:0]);
  assign low_borrow = ~s6_low_carry;
  assign gain_carry = {gain_majority, low_borrow};
  qrd_prefix_adder #(.WIDTH(GAIN_W)) u_gain_adder (
    .a         (gain_sum),
    .b         (gain_carry),
    .carry_in  (1'b1),
    .sum       (gain_fresh),
    .carry_out (gain_carry_unused)
  );

  // QR rows always take the fresh gain. A Cholesky pivot stores it, and the
  // first row of a matrix clears it.
  assign pivot_write = stage_valid[5] & (~stage_cholesky[5] | stage_unit[5] | stage_first[5]);
  assign pivot_valid_next = ~stage_cholesky[5] | (stage_unit[5] & stage_positive[5]);

  always_ff @(posedge clk) begin
    pivot[0] <= pivot_write ? {pivot_valid_next, s6_shift, gain_fresh} : pivot[INTERLEAVE-1];
    for (int m = 1; m < INTERLEAVE; m++) begin
      pivot[m] <= pivot[m-1];
    end
  end

  qrd_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      (stage_valid[5] | rst),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_mantissa <= s6_mantissa;
  end

  // Stage 8: the four products with the gain, each reduced to three rows
  assign gain = pivot[0][GAIN_W-1:0];
  assign gain_shift = pivot[0][GAIN_W+GAIN_SHIFT_W-1:GAIN_W];
  assign gain_valid = pivot[0][STATE_W-1];
  assign root_mantissa_old = stage_first[6] ? '0 : root_mantissa[INTERLEAVE-4];
  assign root_shift_old = stage_first[6] ? '0 : root_shift[INTERLEAVE-4];
  assign root_operand = stage_cholesky[6] ? ROOT_IN_W'(product_entry[WORD_W-1:0]) : ROOT_IN_W'(s7_mantissa);

  qrd_booth_encoder #(.WIDTH(2 * GAIN_DIGITS)) u_encode_gain (
    .multiplier     ((2 * GAIN_DIGITS)'(gain)),
    .digit_negative (gain_negative),
    .digit_one      (gain_one),
    .digit_two      (gain_two)
  );

  qrd_booth_rows #(
    .MULTIPLICAND_W (WORD_W),
    .DIGITS         (GAIN_DIGITS),
    .WIDTH          (PRODUCT_W)
  ) u_c_rows (
    .multiplicand   (WORD_W'(root_mantissa_old)),
    .digit_negative (gain_negative),
    .digit_one      (gain_one),
    .digit_two      (gain_two),
    .rows           (c_rows[GAIN_DIGITS-1:0]),
    .last_negative  (c_last_negative)
  );

  qrd_booth_rows #(
    .MULTIPLICAND_W (WORD_W),
    .DIGITS         (GAIN_DIGITS),
    .WIDTH          (PRODUCT_W)
  ) u_s_re_rows (
    .multiplicand   (product_entry[WORD_W-1:0]),
    .digit_negative (gain_negative),
    .digit_one      (gain_one),
    .digit_two      (gain_two),
    .rows           (s_re_rows[GAIN_DIGITS-1:0]),
    .last_negative  (s_re_last_negative)
  );

  qrd_booth_rows #(
    .MULTIPLICAND_W (WORD_W),
    .DIGITS         (GAIN_DIGITS),
    .WIDTH          (PRODUCT_W)
  ) u_s_im_rows (
    .multiplicand   (product_entry[ENTRY_W-1:WORD_W]),
    .digit_negative (gain_negative),
    .digit_one      (gain_one),
    .digit_two      (gain_two),
    .rows           (s_im_rows[GAIN_DIGITS-1:0]),
    .last_negative  (s_im_last_negative)
  );

  qrd_booth_rows #(
    .MULTIPLICAND_W (ROOT_IN_W),
    .DIGITS         (GAIN_DIGITS),
    .WIDTH          (ROOT_W)
  ) u_root_rows (
    .multiplicand   (root_operand),
    .digit_negative (gain_negative),
    .digit_one      (gain_one),
    .digit_two      (gain_two),
    .rows           (root_rows[GAIN_DIGITS-1:0]),
    .last_negative  (root_last_negative)
  );

  assign c_rows[GAIN_DIGITS] = PRODUCT_OFFSET | (PRODUCT_W'(c_last_negative) << (2 * GAIN_DIGITS - 2));
  assign s_re_rows[GAIN_DIGITS] = PRODUCT_OFFSET | (PRODUCT_W'(s_re_last_negative) << (2 * GAIN_DIGITS - 2));
  assign s_im_rows[GAIN_DIGITS] = PRODUCT_OFFSET | (PRODUCT_W'(s_im_last_negative) << (2 * GAIN_DIGITS - 2));
  assign root_rows[GAIN_DIGITS] = ROOT_OFFSET | (ROOT_W'(root_last_negative) << (2 * GAIN_DIGITS - 2));

  qrd_dadda_tree #(
    .IN_ROWS  (GAIN_DIGITS + 1),
    .OUT_ROWS (3),
    .WIDTH    (PRODUCT_W),
    .LIVE     (product_live())
  ) u_c_tree (
    .rows_in  (c_rows),
    .rows_out (c_three)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (GAIN_DIGITS + 1),
    .OUT_ROWS (3),
    .WIDTH    (PRODUCT_W),
    .LIVE     (product_live())
  ) u_s_re_tree (
    .rows_in  (s_re_rows),
    .rows_out (s_re_three)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (GAIN_DIGITS + 1),
    .OUT_ROWS (3),
    .WIDTH    (PRODUCT_W),
    .LIVE     (product_live())
  ) u_s_im_tree (
    .rows_in  (s_im_rows),
    .rows_out (s_im_three)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (GAIN_DIGITS + 1),
    .OUT_ROWS (3),
    .WIDTH    (ROOT_W),
    .LIVE     (root_live())
  ) u_root_tree (
    .rows_in  (root_rows),
    .rows_out (root_three)
  );

  qrd_clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      (stage_valid[6] | rst),
    .test_enable (test_enable),
    .gated_clk   (s8_clk)
  );

  // Rounding shifts as offsets from each rounder's smallest shift: c at
  // 18 + n - n_p, s at 1 + n (QR) or 10 + n (Cholesky), r at 37 - n (QR) or
  // 8 + n (Cholesky). A QR row's energy is at least the stored one, so
  // n >= n_p, and Cholesky rows do not use c.
  always_ff @(posedge s8_clk) begin
    s8_c_three <= c_three;
    s8_s_re_three <= s_re_three;
    s8_s_im_three <= s_im_three;
    s8_root_three <= root_three;
    s8_c_offset <= gain_shift - root_shift_old;
    s8_s_offset <= stage_cholesky[6] ? gain_shift + GAIN_SHIFT_W'(9) : gain_shift;
    s8_root_offset <= stage_cholesky[6] ? gain_shift : GAIN_SHIFT_W'(29) - gain_shift;
    s8_pivot_s <= GAIN_W'(({1'b0, gain} + (GAIN_W + 1)'(1)) >> 1);
    s8_pivot_k <= ROT_SHIFT_W'(4'd9 - gain_shift[ROT_SHIFT_W-1:0]);
    s8_gain_valid <= gain_valid;
  end

  // Stage 9
  qrd_dadda_tree #(
    .IN_ROWS  (3),
    .OUT_ROWS (2),
    .WIDTH    (PRODUCT_W)
  ) u_c_pair (
    .rows_in  (s8_c_three),
    .rows_out (c_pair)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (3),
    .OUT_ROWS (2),
    .WIDTH    (PRODUCT_W)
  ) u_s_re_pair (
    .rows_in  (s8_s_re_three),
    .rows_out (s_re_pair)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (3),
    .OUT_ROWS (2),
    .WIDTH    (PRODUCT_W)
  ) u_s_im_pair (
    .rows_in  (s8_s_im_three),
    .rows_out (s_im_pair)
  );

  qrd_dadda_tree #(
    .IN_ROWS  (3),
    .OUT_ROWS (2),
    .WIDTH    (ROOT_W)
  ) u_root_pair (
    .rows_in  (s8_root_three),
    .rows_out (root_pair)
  );

  qrd_split_adder #(
    .WIDTH (PRODUCT_W),
    .LOW_W (PRODUCT_LOW_W)
  ) u_c_adder (
    .a          (c_pair[0]),
    .b          (c_pair[1]),
    .low        (c_low),
    .high       (c_high),
    .high_carry (c_high_carry)
  );

  qrd_split_adder #(
    .WIDTH (PRODUCT_W),
    .LOW_W (PRODUCT_LOW_W)
  ) u_s_re_adder (
    .a          (s_re_pair[0]),
    .b          (s_re_pair[1]),
    .low        (s_re_low),
    .high       (s_re_high),
    .high_carry (s_re_high_carry)
  );

  qrd_split_adder #(
    .WIDTH (PRODUCT_W),
    .LOW_W (PRODUCT_LOW_W)
  ) u_s_im_adder (
    .a          (s_im_pair[0]),
    .b          (s_im_pair[1]),
    .low        (s_im_low),
    .high       (s_im_high),
    .high_carry (s_im_high_carry)
  );

  qrd_split_adder #(
    .WIDTH (ROOT_W),
    .LOW_W (ROOT_LOW_W)
  ) u_root_adder (
    .a          (root_pair[0]),
    .b          (root_pair[1]),
    .low        (root_low),
    .high       (root_high),
    .high_carry (root_high_carry)
  );

  qrd_clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      (stage_valid[7] | rst),
    .test_enable (test_enable),
    .gated_clk   (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_c_low <= c_low;
    s9_c_high <= c_high;
    s9_c_high_carry <= c_high_carry;
    s9_s_re_low <= s_re_low;
    s9_s_re_high <= s_re_high;
    s9_s_re_high_carry <= s_re_high_carry;
    s9_s_im_low <= s_im_low;
    s9_s_im_high <= s_im_high;
    s9_s_im_high_carry <= s_im_high_carry;
    s9_root_low <= root_low;
    s9_root_high <= root_high;
    s9_root_high_carry <= root_high_carry;
    s9_c_offset <= s8_c_offset;
    s9_s_offset <= s8_s_offset;
    s9_root_offset <= s8_root_offset;
    s9_pivot_s <= s8_pivot_s;
    s9_pivot_k <= s8_pivot_k;
    s9_gain_valid <= s8_gain_valid;
  end

  // Stage 10
  assign c_sum = {s9_c_low[PRODUCT_LOW_W] ? s9_c_high_carry : s9_c_high, s9_c_low[PRODUCT_LOW_W-1:0]};
  assign s_re_sum = {s9_s_re_low[PRODUCT_LOW_W] ? s9_s_re_high_carry : s9_s_re_high, s9_s_re_low[PRODUCT_LOW_W-1:0]};
  assign s_im_sum = {s9_s_im_low[PRODUCT_LOW_W] ? s9_s_im_high_carry : s9_s_im_high, s9_s_im_low[PRODUCT_LOW_W-1:0]};
  assign root_sum = {s9_root_low[ROOT_LOW_W] ? s9_root_high_carry : s9_root_high, s9_root_low[ROOT_LOW_W-1:0]};

  qrd_round_prepare #(
    .IN_W      (PRODUCT_W),
    .OUT_W     (ROT_W),
    .SHIFT_MIN (C_SHIFT_MIN),
    .OFFSET_W  (GAIN_SHIFT_W)
  ) u_prepare_c (
    .value        (c_sum),
    .shift_offset (s9_c_offset),
    .quotient     (c_quotient),
    .fits         (c_fits),
    .negative     (c_negative),
    .increment    (c_increment)
  );

  qrd_round_prepare #(
    .IN_W      (PRODUCT_W),
    .OUT_W     (ROT_W),
    .SHIFT_MIN (1),
    .OFFSET_W  (GAIN_SHIFT_W)
  ) u_prepare_s_re (
    .value        (s_re_sum),
    .shift_offset (s9_s_offset),
    .quotient     (s_re_quotient),
    .fits         (s_re_fits),
    .negative     (s_re_negative),
    .increment    (s_re_increment)
  );

  qrd_round_prepare #(
    .IN_W      (PRODUCT_W),
    .OUT_W     (ROT_W),
    .SHIFT_MIN (1),
    .OFFSET_W  (GAIN_SHIFT_W)
  ) u_prepare_s_im (
    .value        (s_im_sum),
    .shift_offset (s9_s_offset),
    .quotient     (s_im_quotient),
    .fits         (s_im_fits),
    .negative     (s_im_negative),
    .increment    (s_im_increment)
  );

  qrd_round_prepare #(
    .IN_W      (ROOT_W),
    .OUT_W     (WORD_W),
    .SHIFT_MIN (8),
    .OFFSET_W  (GAIN_SHIFT_W)
  ) u_prepare_root (
    .value        (root_sum),
    .shift_offset (s9_root_offset),
    .quotient     (root_quotient),
    .fits         (root_fits),
    .negative     (root_negative),
    .increment    (root_increment)
  );

  // Root mantissa, the QR root product rounded at bit 20 (2^17 to 2^18)
  assign root_mantissa_rounded = ROOT_MANTISSA_W'(root_sum[ROOT_W-1:ROOT_MANTISSA_SHIFT]) + ROOT_MANTISSA_W'(root_sum[ROOT_MANTISSA_SHIFT-1]);

  qrd_clock_gate u_gate_s10 (
    .clk         (clk),
    .enable      (stage_valid[8] | rst),
    .test_enable (test_enable),
    .gated_clk   (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_c_quotient <= c_quotient;
    s10_c_fits <= c_fits;
    s10_c_negative <= c_negative;
    s10_c_increment <= c_increment;
    s10_s_re_quotient <= s_re_quotient;
    s10_s_re_fits <= s_re_fits;
    s10_s_re_negative <= s_re_negative;
    s10_s_re_increment <= s_re_increment;
    s10_s_im_quotient <= s_im_quotient;
    s10_s_im_fits <= s_im_fits;
    s10_s_im_negative <= s_im_negative;
    s10_s_im_increment <= s_im_increment;
    s10_root_quotient <= root_quotient;
    s10_root_fits <= root_fits;
    s10_root_negative <= root_negative;
    s10_root_increment <= root_increment;
    s10_root_mantissa <= root_mantissa_rounded;
    s10_root_shift <= s9_s_offset;
    s10_pivot_s <= s9_pivot_s;
    s10_pivot_k <= s9_pivot_k;
    s10_gain_valid <= s9_gain_valid;
  end

  // Stage 11
  qrd_round_finish #(.OUT_W(ROT_W)) u_finish_c (
    .quotient  (s10_c_quotient),
    .fits      (s10_c_fits),
    .negative  (s10_c_negative),
    .increment (s10_c_increment),
    .result    (c_rounded)
  );

  qrd_round_finish #(.OUT_W(ROT_W)) u_finish_s_re (
    .quotient  (s10_s_re_quotient),
    .fits      (s10_s_re_fits),
    .negative  (s10_s_re_negative),
    .increment (s10_s_re_increment),
    .result    (s_re_rounded)
  );

  qrd_round_finish #(.OUT_W(ROT_W)) u_finish_s_im (
    .quotient  (s10_s_im_quotient),
    .fits      (s10_s_im_fits),
    .negative  (s10_s_im_negative),
    .increment (s10_s_im_increment),
    .result    (s_im_rounded)
  );

  qrd_round_finish #(.OUT_W(WORD_W)) u_finish_root (
    .quotient  (s10_root_quotient),
    .fits      (s10_root_fits),
    .negative  (s10_root_negative),
    .increment (s10_root_increment),
    .result    (root_rounded)
  );

  // Rotation for the row
  always_comb begin
    rotation_c = ROT_W'(ROT_ONE);
    rotation_s_re = '0;
    rotation_s_im = '0;
    rotation_k = '0;
    rotation_hold = 1'b0;
    if (!stage_cholesky[9]) begin
      if (!stage_zero[9]) begin
        rotation_c = c_rounded;
        rotation_s_re = s_re_rounded;
        rotation_s_im = s_im_rounded;
      end
    end else if (stage_unit[9]) begin
      rotation_c = '0;
      if (stage_positive[9]) begin
        rotation_s_re = s10_pivot_s;
        rotation_k = s10_pivot_k;
      end
    end else begin
      rotation_hold = 1'b1;
      if (s10_gain_valid && !stage_zero[9]) begin
        rotation_s_re = s_re_rounded;
        rotation_s_im = s_im_rounded;
      end
    end
  end

  assign rotation_valid = stage_valid[9];

  // r ring: new root, kept, or cleared by the first row
  always_comb begin
    root_next = stage_first[9] ? '0 : root[INTERLEAVE-1];
    if (!stage_cholesky[9]) begin
      if (!stage_zero[9]) begin
        root_next = root_rounded;
      end
    end else if (stage_unit[9]) begin
      root_next = stage_positive[9] ? root_rounded : '0;
    end
  end

  always_ff @(posedge clk) begin
    root[0] <= stage_valid[9] ? root_next : root[INTERLEAVE-1];
    for (int m = 1; m < INTERLEAVE; m++) begin
      root[m] <= root[m-1];
    end
  end

  // Root mantissa ring: written with r on QR rows, cleared by the first row.
  // On a QR row the offset of s is n, the shift that goes with the mantissa.
  always_comb begin
    root_mantissa_next = stage_first[9] ? '0 : root_mantissa[INTERLEAVE-1];
    root_shift_next = stage_first[9] ? '0 : root_shift[INTERLEAVE-1];
    if (!stage_cholesky[9] && !stage_zero[9]) begin
      root_mantissa_next = s10_root_mantissa;
      root_shift_next = s10_root_shift;
    end
  end

  always_ff @(posedge clk) begin
    root_mantissa[0] <= stage_valid[9] ? root_mantissa_next : root_mantissa[INTERLEAVE-1];
    root_shift[0] <= stage_valid[9] ? root_shift_next : root_shift[INTERLEAVE-1];
    for (int m = 1; m < INTERLEAVE; m++) begin
      root_mantissa[m] <= root_mantissa[m-1];
      root_shift[m] <= root_shift[m-1];
    end
  end

  // The tile reports r five cycles after writing it, when the row's own
  // rotation leaves the datapath. Shallow rings take it from a delay line.
  if (INTERLEAVE > RESULT_TAP) begin : ring_tap
    assign diagonal_entry = root[RESULT_TAP];
  end else begin : delay_tap
    logic [RESULT_TAP-1:0][WORD_W-1:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= root[0];
      for (int m = 1; m < RESULT_TAP; m++) begin
        delay[m] <= delay[m-1];
      end
    end

    assign diagonal_entry = delay[RESULT_TAP-1];
  end

endmodule
