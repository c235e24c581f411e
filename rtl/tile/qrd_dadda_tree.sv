// Dadda reduction of summands to a few rows, modulo 2^WIDTH. LIVE marks the
// input bits that can be nonzero (bit r * WIDTH + c for row r, column c), and
// the reduction works on the columns of live bits only, so no adder is spent
// on a bit that is known to be zero.
module qrd_dadda_tree #(
  parameter int IN_ROWS = 9,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 40,
  parameter logic [IN_ROWS*WIDTH-1:0] LIVE = '1
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int HEIGHT_OF = 0;
  localparam int FULL_OF = 1;
  localparam int HALF_OF = 2;

  // Live bits in a column
  function automatic int live_height(int column);
    int count;
    count = 0;
    for (int r = 0; r < IN_ROWS; r++) begin
      count += int'(LIVE[r*WIDTH+column]);
    end
    return count;
  endfunction

  function automatic int max_height();
    int height;
    height = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (live_height(c) > height) begin
        height = live_height(c);
      end
    end
    return height;
  endfunction

  localparam int MAX_HEIGHT = (max_height() > OUT_ROWS) ? max_height() : OUT_ROWS;

  // Dadda heights OUT_ROWS, 3/2 of that and so on, one level per height
  // below the tallest column
  function automatic int level_count();
    int height;
    int levels;
    height = OUT_ROWS;
    levels = 0;
    while (height < max_height()) begin
      height = height * 3 / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic int level_target(int index);
    int height;
    height = OUT_ROWS;
    for (int l = 0; l < LEVELS - 1 - index; l++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  // Column heights, full adders and half adders of every level, as fields
  // (level * WIDTH + column) * 3 + HEIGHT_OF, FULL_OF or HALF_OF
  localparam int FIELD_W = 6;
  localparam int PLAN_W = (LEVELS + 1) * WIDTH * 3 * FIELD_W;

  function automatic logic [PLAN_W-1:0] make_plan();
    logic [PLAN_W-1:0] table_bits;
    int height [WIDTH];
    int full [WIDTH];
    int half [WIDTH];
    int carry;
    int excess;
    table_bits = '0;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = live_height(c);
    end
    for (int l = 0; l <= LEVELS; l++) begin
      carry = 0;
      for (int c = 0; c < WIDTH; c++) begin
        full[c] = 0;
        half[c] = 0;
        if (l < LEVELS && height[c] + carry > level_target(l)) begin
          excess = height[c] + carry - level_target(l);
          full[c] = excess / 2;
          half[c] = excess % 2;
        end
        carry = full[c] + half[c];
        table_bits[((l*WIDTH+c)*3+HEIGHT_OF)*FIELD_W +: FIELD_W] = FIELD_W'(height[c]);
        table_bits[((l*WIDTH+c)*3+FULL_OF)*FIELD_W +: FIELD_W] = FIELD_W'(full[c]);
        table_bits[((l*WIDTH+c)*3+HALF_OF)*FIELD_W +: FIELD_W] = FIELD_W'(half[c]);
      end
      carry = 0;
      for (int c = 0; c < WIDTH; c++) begin
        height[c] = height[c] - 2 * full[c] - half[c] + carry;
        carry = full[c] + half[c];
      end
    end
    return table_bits;
  endfunction

  localparam logic [PLAN_W-1:0] PLAN = make_plan();

  function automatic int plan(int index, int column, int what);
    return int'(PLAN[((index*WIDTH+column)*3+what)*FIELD_W +: FIELD_W]);
  endfunction

  // Row of each column's k-th live bit, one field per (column, slot)
  localparam int ROW_TABLE_W = WIDTH * MAX_HEIGHT * FIELD_W;

  function automatic logic [ROW_TABLE_W-1:0] make_rows();
    logic [ROW_TABLE_W-1:0] table_bits;
    int count;
    table_bits = '0;
    for (int c = 0; c < WIDTH; c++) begin
      count = 0;
      for (int r = 0; r < IN_ROWS; r++) begin
        if (LIVE[r*WIDTH+c]) begin
          table_bits[(c*MAX_HEIGHT+count)*FIELD_W +: FIELD_W] = FIELD_W'(r);
          count++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [ROW_TABLE_W-1:0] ROW_TABLE = make_rows();

  // Each level holds its columns' bits in slots: sums of full adders, sums of
  // half adders, bits passed on, then carries from the column below
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [MAX_HEIGHT-1:0] bits [WIDTH];

    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int HEIGHT = plan(l, c, HEIGHT_OF);

      if (l == 0) begin : inputs
        for (genvar k = 0; k < MAX_HEIGHT; k++) begin : slot
          if (k < HEIGHT) begin : live
            assign bits[c][k] = rows_in[int'(ROW_TABLE[(c*MAX_HEIGHT+k)*FIELD_W +: FIELD_W])][c];
          end else begin : empty
            assign bits[c][k] = 1'b0;
          end
        end
      end else begin : reduce
        localparam int ABOVE = plan(l - 1, c, HEIGHT_OF);
        localparam int FULL = plan(l - 1, c, FULL_OF);
        localparam int HALF = plan(l - 1, c, HALF_OF);
        localparam int PASS = ABOVE - 3 * FULL - 2 * HALF;
        localparam int FULL_IN = (c > 0) ? plan(l - 1, c - 1, FULL_OF) : 0;
        localparam int HALF_IN = (c > 0) ? plan(l - 1, c - 1, HALF_OF) : 0;
        localparam int PASS_AT = FULL + HALF;
        localparam int FULL_IN_AT = PASS_AT + PASS;
        localparam int HALF_IN_AT = FULL_IN_AT + FULL_IN;
        localparam int END_AT = HALF_IN_AT + HALF_IN;

        for (genvar k = 0; k < MAX_HEIGHT; k++) begin : slot
          if (k < FULL) begin : full_sum
            assign bits[c][k] = level[l-1].bits[c][3*k] ^ level[l-1].bits[c][3*k+1] ^ level[l-1].bits[c][3*k+2];
          end else if (k < PASS_AT) begin : half_sum
            localparam int FIRST = 3 * FULL + 2 * (k - FULL);
            assign bits[c][k] = level[l-1].bits[c][FIRST] ^ level[l-1].bits[c][FIRST+1];
          end else if (k < FULL_IN_AT) begin : pass
            assign bits[c][k] = level[l-1].bits[c][3*FULL+2*HALF+k-PASS_AT];
          end else if (k < HALF_IN_AT) begin : full_carry
            localparam int FIRST = 3 * (k - FULL_IN_AT);
            logic a;
            logic b;
            logic d;
            assign a = level[l-1].bits[c-1][FIRST];
            assign b = level[l-1].bits[c-1][FIRST+1];
            assign d = level[l-1].bits[c-1][FIRST+2];
            assign bits[c][k] = (a & b) | (a & d) | (b & d);
          end else if (k < END_AT) begin : half_carry
            localparam int FIRST = 3 * FULL_IN + 2 * (k - HALF_IN_AT);
            assign bits[c][k] = level[l-1].bits[c-1][FIRST] & level[l-1].bits[c-1][FIRST+1];
          end else begin : empty
            assign bits[c][k] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : result_row
    for (genvar c = 0; c < WIDTH; c++) begin : result_bit
      assign rows_out[r][c] = level[LEVELS].bits[c][r];
    end
  end

endmodule
