// Output lane j: reads the finished slot from bank j and rounds it
//
// The lane reads its bank's words of the current slot in order, one per free
// bank cycle, and rounds each on the way to a pair register. Two pair registers
// hold the two tile rows of a beat each, and a credit count of words read but
// not yet taken by the output port keeps reads from running ahead of them.
module qrd_output_lane #(
  parameter int D = 8,
  parameter int COLUMN = 0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_test,

  input  logic          slot_ready,
  input  logic [4:0]    slot_place,
  input  logic [3:0]    slot_size,
  input  logic          slot_chol,
  input  logic [7*D-1:0] slot_exponents,
  input  logic          slot_done,

  output logic          read_request,
  output logic [6:0]    read_address,
  input  logic          read_grant,
  input  logic [39:0]   read_data,

  input  logic          take,
  input  logic          take_pair,
  output logic [1:0]    pair_full,
  output logic [63:0]   pair_data_0,
  output logic [63:0]   pair_data_1,
  output logic          saturated
);

  // Read pointer and credit
  logic [5:0] word;
  logic [2:0] credit;
  logic [5:0] words;

  assign words = {slot_size, 2'b00};
  assign read_request = slot_ready & (word < words) & (credit < 3'd4);
  assign read_address = {slot_place + 5'(word[5:2]), word[1:0]};

  always_ff @(posedge clk) begin
    if (reset | slot_done)
      word <= 6'd0;
    else if (read_grant)
      word <= word + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 3'd0;
    else
      credit <= credit + 3'(read_grant) - (take ? 3'd2 : 3'd0);
  end

  // Rounding shifts of the word read now
  // Upper entries and the I half of the diagonal are in R's units, the rest in
  // the inverse's.
  logic [6:0] matrix_exponent;
  logic [5:0] exponent_r;
  logic [5:0] exponent_u;
  logic [5:0] shift_r;
  logic [5:0] shift_u;
  logic [1:0] level;

  assign matrix_exponent = slot_exponents[7*word[5:2] +: 7];
  assign level = word[1:0];

  qrd_output_exponent u_exponent (
    .chol              (slot_chol),
    .internal_exponent (matrix_exponent),
    .exponent_r        (exponent_r),
    .exponent_u        (exponent_u),
    .shift_r           (shift_r),
    .shift_u           (shift_u)
  );

  // Word tokens: 1 with the macro access, 2 with the read register
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [1:0] place_1;
  logic [1:0] place_2;
  logic [1:0] place_3;
  logic [5:0] shift_re_1;
  logic [5:0] shift_im_1;
  logic [5:0] shift_re_2;
  logic [5:0] shift_im_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= read_grant;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    place_1 <= word[1:0];
    shift_re_1 <= (32'(level) <= COLUMN) ? shift_r : shift_u;
    shift_im_1 <= (32'(level) < COLUMN) ? shift_r : shift_u;
    place_2 <= place_1;
    shift_re_2 <= shift_re_1;
    shift_im_2 <= shift_im_1;
    place_3 <= place_2;
  end

  // Rounding, two stages
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;
  logic        saturated_re;
  logic        saturated_im;

  qrd_output_round u_round_re (
    .clk       (clk),
    .value     (read_data[19:0]),
    .shift     (shift_re_2),
    .rounded   (rounded_re),
    .saturated (saturated_re)
  );

  qrd_output_round u_round_im (
    .clk       (clk),
    .value     (read_data[39:20]),
    .shift     (shift_im_2),
    .rounded   (rounded_im),
    .saturated (saturated_im)
  );

  assign saturated = valid_3 & (saturated_re | saturated_im);

  // Pair registers: place_3[1] picks the pair, place_3[0] the tile row in it
  logic [31:0] halves [4];
  logic [3:0]  half_full;

  for (genvar h = 0; h < 4; h++) begin : g_half
    logic half_clk;
    logic [31:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid_3 & (place_3 == 2'(h))) | reset),
      .test_enable (gate_test),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      value <= {rounded_im, rounded_re};
    end

    assign halves[h] = value;

    always_ff @(posedge clk) begin
      if (reset)
        half_full[h] <= 1'b0;
      else if (valid_3 && place_3 == 2'(h))
        half_full[h] <= 1'b1;
      else if (take && take_pair == 1'(h / 2))
        half_full[h] <= 1'b0;
    end
  end

  assign pair_full = {&half_full[3:2], &half_full[1:0]};
  assign pair_data_0 = {halves[1], halves[0]};
  assign pair_data_1 = {halves[3], halves[2]};

endmodule
