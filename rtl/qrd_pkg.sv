// Shared parameters and number formats of the QR and Cholesky slot
package qrd_pkg;

  parameter int INTERLEAVE = 6;

  // Context, slot and result tags
  localparam int CTX_W = ($clog2(INTERLEAVE) < 1) ? 1 : $clog2(INTERLEAVE);
  localparam int SLOTS = 32 / INTERLEAVE;
  localparam int SLOT_W = 3;
  localparam int CTX_BUS_W = 4;
  localparam int LEVEL_W = 2;

  // Modes on the issue port
  localparam logic [1:0] MODE_QR = 2'b00;
  localparam logic [1:0] MODE_CHOLESKY = 2'b01;

  // Internal words and rotations
  localparam int WORD_W = 20;
  localparam int ENTRY_W = 2 * WORD_W;
  localparam int ROT_W = 18;
  localparam int ROT_SHIFT_W = 4;
  localparam int ROT_ONE = 65536;
  localparam int UNIT_QR = 1 << 18;
  localparam int UNIT_CHOLESKY = 1 << 12;

  // Diagonal state
  localparam int ENERGY_W = 43;
  localparam int GAIN_W = 18;
  localparam int GAIN_SHIFT_W = 5;
  localparam int TABLE_INDEX_W = 8;
  localparam int TABLE_SLOPE_W = 10;
  localparam int TABLE_FRACTION_W = 10;
  localparam int MANTISSA_W = 22;

  // Tile timing in cycles: row input register to rotation register (P),
  // row input register to the next tile's (V) and one rotation hop (H)
  localparam int ROTATION_LATENCY = 11;
  localparam int ROW_LATENCY = ROTATION_LATENCY + 6;
  localparam int HOP_LATENCY = 1;

  // Row fields behind the valid bit
  typedef struct packed {
    logic                 mode;
    logic                 first;
    logic                 last;
    logic                 unit;
    logic [SLOT_W-1:0]    slot;
    logic [CTX_BUS_W-1:0] ctx;
    logic [ENTRY_W-1:0]   data;
  } row_t;

  // Rotation fields behind the valid bit
  typedef struct packed {
    logic                   hold;
    logic [ROT_W-1:0]       c;
    logic [ROT_W-1:0]       s_re;
    logic [ROT_W-1:0]       s_im;
    logic [ROT_SHIFT_W-1:0] k;
  } rotation_t;

  // Result fields behind the valid bit
  typedef struct packed {
    logic [CTX_BUS_W-1:0] ctx;
    logic [SLOT_W-1:0]    slot;
    logic [LEVEL_W-1:0]   level;
    logic [ENTRY_W-1:0]   data;
  } result_t;

  // Constant row that replaces the sign extension of radix-4 Booth partial
  // products: each row carries its inverted sign bit and contributes
  // -2^(multiplicand_w + 2i), summed here modulo 2^64.
  function automatic logic [63:0] booth_offset(int multiplicand_w, int digits);
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < digits; i++) begin
      total = total - (64'd1 << (multiplicand_w + 2 * i));
    end
    return total;
  endfunction

  // Bits of Booth row i that can be nonzero: the product field and the
  // negation carry of the row below
  function automatic logic [63:0] booth_row_live(int multiplicand_w, int row);
    logic [63:0] mask;
    mask = '0;
    for (int b = 0; b <= multiplicand_w; b++) begin
      mask[2*row+b] = 1'b1;
    end
    if (row > 0) begin
      mask[2*row-2] = 1'b1;
    end
    return mask;
  endfunction

endpackage
