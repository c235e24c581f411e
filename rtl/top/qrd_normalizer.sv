// Block-exponent normalizer
//
// Over the beats of a matrix we OR together |m| - 1 of every I and Q part,
// whose bit length is ceil(log2(max |m|)). From it, the matrix exponent e and
// the batch's sigma term we take the largest block shift b that keeps the
// matrix and sigma within 2^15, clamp it, and in Cholesky mode make e - b even.
// Four stages after the last beat the shift and E = e - b go to the store.
module qrd_normalizer (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [5:0]   beat_slot,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_exponent,
  input  logic         chol,
  input  logic [6:0]   sigma_limit,
  input  logic         sigma_zero,

  output logic         done,
  output logic [5:0]   done_slot,
  output logic [4:0]   done_shift,
  output logic [6:0]   done_exponent
);

  // Stage 1: OR of |m| - 1 over the beat
  logic [14:0] beat_or;

  always_comb begin
    beat_or = 15'd0;
    for (int p = 0; p < 16; p++) begin
      logic [15:0] part;
      logic [14:0] magnitude_less_one;
      part = beat_data[16*p +: 16];
      if (part[15])
        magnitude_less_one = ~part[14:0];
      else
        magnitude_less_one = (part[14:0] - 15'd1) & {15{|part[14:0]}};
      beat_or = beat_or | magnitude_less_one;
    end
  end

  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic [14:0] or_1;
  logic [5:0]  slot_1;
  logic [5:0]  exponent_1;
  logic        chol_1;
  logic [6:0]  sigma_limit_1;
  logic        sigma_zero_1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= beat_valid;
  end

  always_ff @(posedge clk) begin
    first_1 <= beat_first;
    last_1 <= beat_last;
    or_1 <= beat_or;
    slot_1 <= beat_slot;
    exponent_1 <= beat_exponent;
    chol_1 <= chol;
    sigma_limit_1 <= sigma_limit;
    sigma_zero_1 <= sigma_zero;
  end

  // Stage 2: accumulate over the matrix
  logic [14:0] matrix_or;
  logic [5:0]  matrix_exponent;
  logic [14:0] or_total;
  logic [5:0]  exponent_total;

  assign or_total = first_1 ? or_1 : (matrix_or | or_1);
  assign exponent_total = first_1 ? exponent_1 : matrix_exponent;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      matrix_or <= or_total;
      matrix_exponent <= exponent_total;
    end
  end

  logic        valid_2;
  logic [14:0] or_2;
  logic [5:0]  exponent_2;
  logic [5:0]  slot_2;
  logic        chol_2;
  logic [6:0]  sigma_limit_2;
  logic        sigma_zero_2;

  always_ff @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1 & last_1;
  end

  always_ff @(posedge clk) begin
    or_2 <= or_total;
    exponent_2 <= exponent_total;
    slot_2 <= slot_1;
    chol_2 <= chol_1;
    sigma_limit_2 <= sigma_limit_1;
    sigma_zero_2 <= sigma_zero_1;
  end

  // Stage 3: the three upper bounds on b
  logic [4:0]        magnitude_bits;
  logic signed [7:0] exponent_wide;
  logic signed [7:0] bound_magnitude;
  logic signed [7:0] bound_range;
  logic signed [7:0] bound_sigma;
  logic signed [7:0] bound;

  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (or_2[i])
        magnitude_bits = 5'(i + 1);
    end
  end

  assign exponent_wide = 8'(signed'(exponent_2));
  assign bound_magnitude = 8'sd15 - 8'(magnitude_bits);
  assign bound_range = exponent_wide + 8'sd36;
  assign bound_sigma = 8'(signed'(sigma_limit_2)) + exponent_wide;

  always_comb begin
    bound = bound_magnitude;
    if (bound_range < bound)
      bound = bound_range;
    if (!chol_2 && !sigma_zero_2 && bound_sigma < bound)
      bound = bound_sigma;
  end

  logic              valid_3;
  logic signed [7:0] bound_3;
  logic [5:0]        exponent_3;
  logic [5:0]        slot_3;
  logic              chol_3;

  always_ff @(posedge clk) begin
    if (reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    bound_3 <= bound;
    exponent_3 <= exponent_2;
    slot_3 <= slot_2;
    chol_3 <= chol_2;
  end

  // Stage 4: clamp, Cholesky parity, internal exponent
  logic signed [7:0] shift_low;
  logic signed [7:0] shift;
  logic signed [7:0] internal_exponent;

  assign shift_low = (bound_3 < -8'sd16) ? -8'sd16 : bound_3;

  always_comb begin
    shift = shift_low;
    if (chol_3 && (exponent_3[0] ^ shift_low[0]))
      shift = (shift_low == -8'sd16) ? -8'sd15 : shift_low - 8'sd1;
  end

  assign internal_exponent = 8'(signed'(exponent_3)) - shift;

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= valid_3;
  end

  always_ff @(posedge clk) begin
    done_slot <= slot_3;
    done_shift <= shift[4:0];
    done_exponent <= internal_exponent[6:0];
  end

endmodule
