// One tile of the 4x4 array. A row entering on the north waits P cycles for
// the rotation of its tile row, is rotated against its context's stored entry
// and leaves on the south, two cycles later when the rotation came from the
// east or the tile is a diagonal. Rotations pass east and west one hop a
// cycle, and a tied-high diagonal pin makes the tile generate them instead.
// Finished entries queue in a result buffer and climb the result chain in
// cycles that carry nothing from below.
module qrd_tile
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_in,
  output logic                   rst_out,
  input  logic                   diagonal,
  input  logic                   scan_en_in,
  output logic                   scan_en_out,

  input  logic                   row_in_valid,
  input  logic                   row_in_mode,
  input  logic                   row_in_first,
  input  logic                   row_in_last,
  input  logic                   row_in_unit,
  input  logic [SLOT_W-1:0]      row_in_slot,
  input  logic [CTX_BUS_W-1:0]   row_in_ctx,
  input  logic [ENTRY_W-1:0]     row_in_data,
  output logic                   row_out_valid,
  output logic                   row_out_mode,
  output logic                   row_out_first,
  output logic                   row_out_last,
  output logic                   row_out_unit,
  output logic [SLOT_W-1:0]      row_out_slot,
  output logic [CTX_BUS_W-1:0]   row_out_ctx,
  output logic [ENTRY_W-1:0]     row_out_data,

  input  logic                   rot_in_w_valid,
  input  logic                   rot_in_w_hold,
  input  logic [ROT_W-1:0]       rot_in_w_c,
  input  logic [ROT_W-1:0]       rot_in_w_s_re,
  input  logic [ROT_W-1:0]       rot_in_w_s_im,
  input  logic [ROT_SHIFT_W-1:0] rot_in_w_k,
  output logic                   rot_out_e_valid,
  output logic                   rot_out_e_hold,
  output logic [ROT_W-1:0]       rot_out_e_c,
  output logic [ROT_W-1:0]       rot_out_e_s_re,
  output logic [ROT_W-1:0]       rot_out_e_s_im,
  output logic [ROT_SHIFT_W-1:0] rot_out_e_k,
  input  logic                   rot_in_e_valid,
  input  logic                   rot_in_e_hold,
  input  logic [ROT_W-1:0]       rot_in_e_c,
  input  logic [ROT_W-1:0]       rot_in_e_s_re,
  input  logic [ROT_W-1:0]       rot_in_e_s_im,
  input  logic [ROT_SHIFT_W-1:0] rot_in_e_k,
  output logic                   rot_out_w_valid,
  output logic                   rot_out_w_hold,
  output logic [ROT_W-1:0]       rot_out_w_c,
  output logic [ROT_W-1:0]       rot_out_w_s_re,
  output logic [ROT_W-1:0]       rot_out_w_s_im,
  output logic [ROT_SHIFT_W-1:0] rot_out_w_k,

  input  logic                   res_in_valid,
  input  logic [CTX_BUS_W-1:0]   res_in_ctx,
  input  logic [SLOT_W-1:0]      res_in_slot,
  input  logic [LEVEL_W-1:0]     res_in_level,
  input  logic [ENTRY_W-1:0]     res_in_data,
  output logic                   res_out_valid,
  output logic [CTX_BUS_W-1:0]   res_out_ctx,
  output logic [SLOT_W-1:0]      res_out_slot,
  output logic [LEVEL_W-1:0]     res_out_level,
  output logic [ENTRY_W-1:0]     res_out_data,

  input  logic [1:0]             scan_in_n,
  output logic [1:0]             scan_out_n,
  input  logic [1:0]             scan_in_s,
  output logic [1:0]             scan_out_s
);

  localparam int P = ROTATION_LATENCY;
  localparam int DATAPATH_STAGES = 4;
  localparam int SQUARE_STAGE = 1;
  localparam int PRODUCT_STAGE = 7;
  localparam int RESULT_W = CTX_BUS_W + SLOT_W + ENTRY_W;

  logic rst;

  // Row pipeline, stage 0 is the input register and stage P meets the rotation
  logic [P:0] row_valid;
  row_t row [P+1];
  row_t row_input;
  logic [P:1] row_clk;

  // Rotation registers, eastbound and westbound
  logic east_valid;
  rotation_t east;
  logic west_valid;
  rotation_t west;
  logic own_valid;
  rotation_t own;
  logic [WORD_W-1:0] diagonal_entry;

  // Rotating datapath
  rotation_t applied;
  logic applied_valid;
  logic [ENTRY_W-1:0] operand;
  logic [WORD_W-1:0] unit_value;
  logic [ENTRY_W-1:0] entry_next;
  logic [ENTRY_W-1:0] stored;
  logic operand_long;

  // Row flags beside the datapath stages
  logic [DATAPATH_STAGES-1:0] flag_valid;
  logic [DATAPATH_STAGES-1:0] flag_long;
  row_t flag [DATAPATH_STAGES];
  row_t rotated;

  // The row at stage P as a whole, since some simulators cannot select a
  // member of an element of a struct array
  row_t operand_row;

  // South output, direct or two cycles later
  logic [1:0] delay_valid;
  row_t delay_first;
  row_t delay_second;
  logic [1:0] delay_clk;
  logic out_valid_next;
  row_t out_next;
  row_t out;
  logic out_clk;

  // Results
  logic push_valid;
  logic [CTX_BUS_W-1:0] push_ctx;
  logic [SLOT_W-1:0] push_slot;
  logic [ENTRY_W-1:0] push_entry;
  logic buffer_not_empty;
  logic [RESULT_W-1:0] buffer_head;
  logic buffer_pop;
  logic chain_valid;
  result_t chain;
  logic res_valid_next;
  result_t res_next;
  result_t res;
  logic res_clk;

  // Reset, registered once for the tile and the tile below
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign rst_out = rst;

  // Test signals
  assign scan_en_out = scan_en_in;
  assign scan_out_n = '0;
  assign scan_out_s = '0;

  // Row input register
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid[0] <= 1'b0;
    end else begin
      row_valid[0] <= row_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_input <= '{row_in_mode, row_in_first, row_in_last, row_in_unit, row_in_slot, row_in_ctx, row_in_data};
  end

  assign row[0] = row_input;

  // Rows wait P cycles for their rotation
  for (genvar s = 1; s <= P; s++) begin : row_stage
    row_t held;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid[s-1] | rst),
      .test_enable (scan_en_in),
      .gated_clk   (row_clk[s])
    );

    always_ff @(posedge row_clk[s]) begin
      held <= row[s-1];
    end

    assign row[s] = held;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid[s] <= 1'b0;
      end else begin
        row_valid[s] <= row_valid[s-1];
      end
    end
  end

  // Diagonal rotation generator
  qrd_diagonal u_diagonal (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en_in),
    .valid          (row_valid[0] & diagonal),
    .mode           (row_input.mode),
    .first          (row_input.first),
    .unit           (row_input.unit),
    .entry          (row_input.data),
    .square_entry   (row_stage[SQUARE_STAGE].held.data),
    .product_entry  (row_stage[PRODUCT_STAGE].held.data),
    .rotation_valid (own_valid),
    .rotation_c     (own.c),
    .rotation_s_re  (own.s_re),
    .rotation_s_im  (own.s_im),
    .rotation_k     (own.k),
    .rotation_hold  (own.hold),
    .diagonal_entry (diagonal_entry)
  );

  // A diagonal loads its own rotation into both boundary registers, any
  // other tile passes each direction through in one hop
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
      west_valid <= 1'b0;
    end else begin
      east_valid <= diagonal ? own_valid : rot_in_w_valid;
      west_valid <= diagonal ? own_valid : rot_in_e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (diagonal) begin
      east <= own;
      west <= own;
    end else begin
      east <= '{rot_in_w_hold, rot_in_w_c, rot_in_w_s_re, rot_in_w_s_im, rot_in_w_k};
      west <= '{rot_in_e_hold, rot_in_e_c, rot_in_e_s_re, rot_in_e_s_im, rot_in_e_k};
    end
  end

  assign rot_out_e_valid = east_valid;
  assign rot_out_e_hold = east.hold;
  assign rot_out_e_c = east.c;
  assign rot_out_e_s_re = east.s_re;
  assign rot_out_e_s_im = east.s_im;
  assign rot_out_e_k = east.k;
  assign rot_out_w_valid = west_valid;
  assign rot_out_w_hold = west.hold;
  assign rot_out_w_c = west.c;
  assign rot_out_w_s_re = west.s_re;
  assign rot_out_w_s_im = west.s_im;
  assign rot_out_w_k = west.k;

  // Rotation and operand of the row at stage P. The diagonal rotates the
  // unit entry of its inverse column instead of the row
  assign operand_row = row[P];
  assign applied = east_valid ? east : west;
  assign applied_valid = east_valid | west_valid;
  assign unit_value = operand_row.mode ? WORD_W'(UNIT_CHOLESKY) : WORD_W'(UNIT_QR);
  assign operand = diagonal ? ENTRY_W'(operand_row.unit ? unit_value : '0) : operand_row.data;
  assign operand_long = diagonal | ~east_valid;

  qrd_rotator u_rotator (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en_in),
    .valid          (row_valid[P]),
    .first          (operand_row.first),
    .rotation_valid (applied_valid),
    .c              (applied.c),
    .s_re           (applied.s_re),
    .s_im           (applied.s_im),
    .k              (applied.k),
    .hold           (applied.hold),
    .entry          (operand),
    .entry_next     (entry_next),
    .stored         (stored)
  );

  // Row flags follow the datapath stages
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[DATAPATH_STAGES-2:0], row_valid[P]};
    end
  end

  always_ff @(posedge clk) begin
    flag_long <= {flag_long[DATAPATH_STAGES-2:0], operand_long};
    flag[0] <= operand_row;
    for (int d = 1; d < DATAPATH_STAGES; d++) begin
      flag[d] <= flag[d-1];
    end
  end

  always_comb begin
    rotated = flag[DATAPATH_STAGES-1];
    rotated.data = entry_next;
  end

  // South output: upper tiles directly, the others after two more cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], flag_valid[DATAPATH_STAGES-1] & flag_long[DATAPATH_STAGES-1]};
    end
  end

  qrd_clock_gate u_gate_delay_0 (
    .clk         (clk),
    .enable      ((flag_valid[DATAPATH_STAGES-1] & flag_long[DATAPATH_STAGES-1]) | rst),
    .test_enable (scan_en_in),
    .gated_clk   (delay_clk[0])
  );

  qrd_clock_gate u_gate_delay_1 (
    .clk         (clk),
    .enable      (delay_valid[0] | rst),
    .test_enable (scan_en_in),
    .gated_clk   (delay_clk[1])
  );

  always_ff @(posedge delay_clk[0]) begin
    delay_first <= rotated;
  end

  always_ff @(posedge delay_clk[1]) begin
    delay_second <= delay_first;
  end

  assign out_valid_next = delay_valid[1] | (flag_valid[DATAPATH_STAGES-1] & ~flag_long[DATAPATH_STAGES-1]);
  assign out_next = delay_valid[1] ? delay_second : rotated;

  qrd_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_valid_next | rst),
    .test_enable (scan_en_in),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_out_valid <= 1'b0;
    end else begin
      row_out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge out_clk) begin
    out <= out_next;
  end

  assign row_out_mode = out.mode;
  assign row_out_first = out.first;
  assign row_out_last = out.last;
  assign row_out_unit = out.unit;
  assign row_out_slot = out.slot;
  assign row_out_ctx = out.ctx;
  assign row_out_data = out.data;

  // Finished entries after the last row, {u_kk, r_kk} from a diagonal
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= flag_valid[DATAPATH_STAGES-1] & rotated.last;
    end
  end

  always_ff @(posedge clk) begin
    push_ctx <= rotated.ctx;
    push_slot <= rotated.slot;
  end

  assign push_entry = diagonal ? {stored[WORD_W-1:0], diagonal_entry} : stored;

  qrd_result_buffer #(
    .DEPTH (INTERLEAVE),
    .WIDTH (RESULT_W)
  ) u_result_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en_in),
    .push        (push_valid),
    .push_data   ({push_ctx, push_slot, push_entry}),
    .pop         (buffer_pop),
    .not_empty   (buffer_not_empty),
    .head        (buffer_head)
  );

  // Result chain: results from below first, then the tile's own
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= res_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain <= '{res_in_ctx, res_in_slot, res_in_level, res_in_data};
  end

  assign buffer_pop = ~chain_valid & buffer_not_empty;
  assign res_valid_next = chain_valid | buffer_not_empty;

  always_comb begin
    if (chain_valid) begin
      res_next = chain;
      res_next.level = chain.level + LEVEL_W'(1);
    end else begin
      res_next = '{buffer_head[RESULT_W-1:SLOT_W+ENTRY_W], buffer_head[SLOT_W+ENTRY_W-1:ENTRY_W], '0, buffer_head[ENTRY_W-1:0]};
    end
  end

  qrd_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (res_valid_next | rst),
    .test_enable (scan_en_in),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= res_valid_next;
    end
  end

  always_ff @(posedge res_clk) begin
    res <= res_next;
  end

  assign res_out_ctx = res.ctx;
  assign res_out_slot = res.slot;
  assign res_out_level = res.level;
  assign res_out_data = res.data;

  // Array timing: every valid row meets a rotation, and the two south paths
  // of a tile never coincide. Checks start with the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!row_valid[P] || applied_valid);
      assert (!(delay_valid[1] && flag_valid[DATAPATH_STAGES-1] && !flag_long[DATAPATH_STAGES-1]));
    end
  end

endmodule
