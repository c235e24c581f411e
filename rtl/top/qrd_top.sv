// QR and Cholesky factorization slot: control strip and 4x4 tile array
//
// Batches arrive on the issue port and their matrices on the matrix-view input
// port. The strip normalizes each matrix into the input banks, starts groups
// of D matrices and streams their interleaved rows, skewed by column, into the
// array. Results climb out of tile row 0 into the output banks, which also
// absorb back-pressure, and leave rounded on the matrix-view output port.
module qrd_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [1:0]   iss_mode,
  input  logic [7:0]   iss_count,
  input  logic [9:0]   iss_base,

  input  logic         mvi_valid,
  output logic         mvi_ready,
  input  logic [255:0] mvi_data,
  input  logic [5:0]   mvi_exp,

  output logic         mvo_valid,
  input  logic         mvo_ready,
  output logic [255:0] mvo_data,
  output logic [9:0]   mvo_addr,
  output logic [11:0]  mvo_exp,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int D = qrd_pkg::INTERLEAVE;

  // Resets
  // Each reset is synchronized in its own domain and registered once more. The
  // synchronizer output is the early copy that closes the ports one edge before
  // the logic behind them resets. axi_rst_n also masks the AXI valids at the pins.
  logic core_reset_early;
  logic core_reset;
  logic axi_reset_early;
  logic axi_reset;

  qrd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (scan_mode),
    .reset_out  (core_reset_early)
  );

  qrd_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .test_mode  (scan_mode),
    .reset_out  (axi_reset_early)
  );

  always_ff @(posedge clk) begin
    core_reset <= core_reset_early;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset <= axi_reset_early;
  end

  // Configuration and status
  logic [15:0] sigma_mantissa;
  logic [5:0]  sigma_exponent;
  logic        status_busy;
  logic [31:0] status_batches;
  logic [31:0] status_matrices;
  logic        reserved_event;
  logic        saturation_event;
  logic        reserved_held;
  logic        saturation_held;

  qrd_axi_regs #(
    .INTERLEAVE (D)
  ) u_axi_regs (
    .axi_clk            (axi_clk),
    .reset              (axi_reset),
    .reset_early        (axi_reset_early),
    .reset_n_pin        (axi_rst_n),
    .gate_test          (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_busy          (status_busy),
    .core_batches       (status_batches),
    .core_matrices      (status_matrices),
    .core_reserved_mode (reserved_held),
    .core_saturation    (saturation_held),
    .sigma_mantissa     (sigma_mantissa),
    .sigma_exponent     (sigma_exponent)
  );

  qrd_event_stretch u_reserved_stretch (
    .clk       (clk),
    .reset     (core_reset),
    .event_in  (reserved_event),
    .event_out (reserved_held)
  );

  qrd_event_stretch u_saturation_stretch (
    .clk       (clk),
    .reset     (core_reset),
    .event_in  (saturation_event),
    .event_out (saturation_held)
  );

  // Issue queue
  logic        batch_push;
  logic        writer_advance;
  logic [3:0]  writer_entries;
  logic        writer_chol;
  logic [7:0]  writer_count;
  logic [6:0]  writer_sigma_limit;
  logic        writer_sigma_zero;
  logic        head_pop;
  logic        head_valid;
  logic        head_chol;
  logic [7:0]  head_count;
  logic [9:0]  head_base;
  logic [15:0] head_sigma_mantissa;
  logic [5:0]  head_sigma_exponent;

  qrd_issue_queue u_issue_queue (
    .clk                 (clk),
    .reset               (core_reset),
    .reset_early         (core_reset_early),
    .gate_test           (scan_en),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_mode            (iss_mode),
    .iss_count           (iss_count),
    .iss_base            (iss_base),
    .sigma_mantissa      (sigma_mantissa),
    .sigma_exponent      (sigma_exponent),
    .push                (batch_push),
    .reserved_mode       (reserved_event),
    .writer_advance      (writer_advance),
    .writer_entries      (writer_entries),
    .writer_chol         (writer_chol),
    .writer_count        (writer_count),
    .writer_sigma_limit  (writer_sigma_limit),
    .writer_sigma_zero   (writer_sigma_zero),
    .head_pop            (head_pop),
    .head_valid          (head_valid),
    .head_chol           (head_chol),
    .head_count          (head_count),
    .head_base           (head_base),
    .head_sigma_mantissa (head_sigma_mantissa),
    .head_sigma_exponent (head_sigma_exponent)
  );

  // Input port and normalizer
  logic         read_planned;
  logic         ring_release;
  logic [3:0]   ring_release_count;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_slot;
  logic [1:0]   beat_word;
  logic [255:0] beat_data;
  logic [5:0]   beat_exponent;
  logic         matrix_done;
  logic [5:0]   done_slot;
  logic [4:0]   done_shift;
  logic [6:0]   done_exponent;

  qrd_input_writer u_input_writer (
    .clk                (clk),
    .reset              (core_reset),
    .reset_early        (core_reset_early),
    .mvi_valid          (mvi_valid),
    .mvi_ready          (mvi_ready),
    .mvi_data           (mvi_data),
    .mvi_exp            (mvi_exp),
    .batch_push         (batch_push),
    .writer_entries     (writer_entries),
    .writer_chol        (writer_chol),
    .writer_count       (writer_count),
    .writer_advance     (writer_advance),
    .read_planned       (read_planned),
    .ring_release       (ring_release),
    .ring_release_count (ring_release_count),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_slot          (beat_slot),
    .beat_word          (beat_word),
    .beat_data          (beat_data),
    .beat_exponent      (beat_exponent)
  );

  qrd_normalizer u_normalizer (
    .clk           (clk),
    .reset         (core_reset),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .beat_exponent (beat_exponent),
    .chol          (writer_chol),
    .sigma_limit   (writer_sigma_limit),
    .sigma_zero    (writer_sigma_zero),
    .done          (matrix_done),
    .done_slot     (done_slot),
    .done_shift    (done_shift),
    .done_exponent (done_exponent)
  );

  logic [5:0]  exponent_index;
  logic [11:0] exponent_value;

  qrd_exponent_store u_exponent_store (
    .clk         (clk),
    .reset       (core_reset),
    .gate_test   (scan_en),
    .write       (matrix_done),
    .write_index (done_slot),
    .write_value ({done_shift, done_exponent}),
    .read_index  (exponent_index),
    .read_value  (exponent_value)
  );

  // Sequencer and row schedule
  logic        slot_free;
  logic [2:0]  slot_index;
  logic        schedule_free;
  logic        group_start;
  logic        group_chol;
  logic [2:0]  group_slot;
  logic [3:0]  group_size;
  logic [5:0]  group_first;
  logic [15:0] group_sigma_mantissa;
  logic [5:0]  group_sigma_exponent;
  logic [9:0]  group_address;
  logic        group_batch_last;

  qrd_sequencer #(
    .D (D)
  ) u_sequencer (
    .clk                  (clk),
    .reset                (core_reset),
    .head_valid           (head_valid),
    .head_chol            (head_chol),
    .head_count           (head_count),
    .head_base            (head_base),
    .head_sigma_mantissa  (head_sigma_mantissa),
    .head_sigma_exponent  (head_sigma_exponent),
    .head_pop             (head_pop),
    .matrix_done          (matrix_done),
    .slot_free            (slot_free),
    .slot_index           (slot_index),
    .schedule_free        (schedule_free),
    .start                (group_start),
    .group_chol           (group_chol),
    .group_slot           (group_slot),
    .group_size           (group_size),
    .group_first          (group_first),
    .group_sigma_mantissa (group_sigma_mantissa),
    .group_sigma_exponent (group_sigma_exponent),
    .group_address        (group_address),
    .group_batch_last     (group_batch_last)
  );

  logic        bank_read;
  logic [7:0]  bank_address;
  logic        place_write;
  logic [2:0]  place_slot;
  logic [3:0]  place_ctx;
  logic [6:0]  place_exponent;
  logic        stage4_active;
  logic        stage4_odd;
  logic [4:0]  stage4_shift;
  logic        stage5_valid;
  logic        stage5_chol;
  logic [3:0]  stage5_row;
  logic [2:0]  stage5_slot;
  logic [3:0]  stage5_ctx;
  logic [19:0] stage5_sigma;

  qrd_row_schedule #(
    .D (D)
  ) u_row_schedule (
    .clk                  (clk),
    .reset                (core_reset),
    .start                (group_start),
    .start_chol           (group_chol),
    .start_slot           (group_slot),
    .start_size           (group_size),
    .start_first          (group_first),
    .start_sigma_mantissa (group_sigma_mantissa),
    .start_sigma_exponent (group_sigma_exponent),
    .schedule_free        (schedule_free),
    .read_planned         (read_planned),
    .exponent_index       (exponent_index),
    .exponent_value       (exponent_value),
    .bank_read            (bank_read),
    .bank_address         (bank_address),
    .place_write          (place_write),
    .place_slot           (place_slot),
    .place_ctx            (place_ctx),
    .place_exponent       (place_exponent),
    .ring_release         (ring_release),
    .ring_release_count   (ring_release_count),
    .stage4_active        (stage4_active),
    .stage4_odd           (stage4_odd),
    .stage4_shift         (stage4_shift),
    .stage5_valid         (stage5_valid),
    .stage5_chol          (stage5_chol),
    .stage5_row           (stage5_row),
    .stage5_slot          (stage5_slot),
    .stage5_ctx           (stage5_ctx),
    .stage5_sigma         (stage5_sigma)
  );

  // Array buses
  // Index i of a row or result bus is the north edge of tile row i, so index 0
  // faces the strip and index 4 lies below the array. Index j of a rotation bus
  // is the west edge of tile column j.
  logic        row_valid [5][4];
  logic        row_mode [5][4];
  logic        row_first [5][4];
  logic        row_last [5][4];
  logic        row_unit [5][4];
  logic [2:0]  row_slot [5][4];
  logic [3:0]  row_ctx [5][4];
  logic [39:0] row_data [5][4];

  logic        res_valid [5][4];
  logic [3:0]  res_ctx [5][4];
  logic [2:0]  res_slot [5][4];
  logic [1:0]  res_level [5][4];
  logic [39:0] res_data [5][4];

  logic        east_valid [4][5];
  logic        east_hold [4][5];
  logic [17:0] east_c [4][5];
  logic [17:0] east_s_re [4][5];
  logic [17:0] east_s_im [4][5];
  logic [3:0]  east_k [4][5];

  logic        west_valid [4][5];
  logic        west_hold [4][5];
  logic [17:0] west_c [4][5];
  logic [17:0] west_s_re [4][5];
  logic [17:0] west_s_im [4][5];
  logic [3:0]  west_k [4][5];

  logic        tile_reset [5][4];
  logic [1:0]  scan_south [5][4];
  logic [1:0]  scan_north [5][4];

  // Scan enable passes straight through each tile, so every tile row gets a
  // vector of its own and the chain is not one looped array.
  logic [3:0]  scan_en_0;
  logic [3:0]  scan_en_1;
  logic [3:0]  scan_en_2;
  logic [3:0]  scan_en_3;
  logic [3:0]  scan_en_4;

  // Input banks, column readers and skew
  for (genvar j = 0; j < 4; j++) begin : g_input
    logic [63:0] read_data;
    logic        column_valid;
    logic [50:0] column_payload;
    logic [50:0] skewed_payload;

    qrd_input_bank u_bank (
      .clk           (clk),
      .reset         (core_reset),
      .gate_test     (scan_en),
      .read          (bank_read),
      .read_address  (bank_address),
      .write         (beat_valid),
      .write_address ({beat_slot, beat_word}),
      .write_data    (beat_data[64*j +: 64]),
      .read_data     (read_data)
    );

    logic        column_mode;
    logic        column_first;
    logic        column_last;
    logic        column_unit;
    logic [2:0]  column_slot;
    logic [3:0]  column_ctx;
    logic [39:0] column_data;

    qrd_column_reader #(
      .D      (D),
      .COLUMN (j)
    ) u_reader (
      .clk           (clk),
      .reset         (core_reset),
      .gate_test     (scan_en),
      .read_data     (read_data),
      .stage4_active (stage4_active),
      .stage4_odd    (stage4_odd),
      .stage4_shift  (stage4_shift),
      .stage5_valid  (stage5_valid),
      .stage5_chol   (stage5_chol),
      .stage5_row    (stage5_row),
      .stage5_slot   (stage5_slot),
      .stage5_ctx    (stage5_ctx),
      .stage5_sigma  (stage5_sigma),
      .row_valid     (column_valid),
      .row_mode      (column_mode),
      .row_first     (column_first),
      .row_last      (column_last),
      .row_unit      (column_unit),
      .row_slot      (column_slot),
      .row_ctx       (column_ctx),
      .row_data      (column_data)
    );

    assign column_payload = {column_mode, column_first, column_last, column_unit,
                             column_slot, column_ctx, column_data};

    qrd_input_skew #(
      .DELAY (j),
      .WIDTH (51)
    ) u_skew (
      .clk         (clk),
      .reset       (core_reset),
      .in_valid    (column_valid),
      .in_payload  (column_payload),
      .out_valid   (row_valid[0][j]),
      .out_payload (skewed_payload)
    );

    assign row_mode[0][j] = skewed_payload[50];
    assign row_first[0][j] = skewed_payload[49];
    assign row_last[0][j] = skewed_payload[48];
    assign row_unit[0][j] = skewed_payload[47];
    assign row_slot[0][j] = skewed_payload[46:44];
    assign row_ctx[0][j] = skewed_payload[43:40];
    assign row_data[0][j] = skewed_payload[39:0];

    // The core reset enters tile row 0 and is registered again in every row
    assign tile_reset[0][j] = core_reset;
    assign scan_en_0[j] = scan_en;

    assign res_valid[4][j] = 1'b0;
    assign res_ctx[4][j] = 4'd0;
    assign res_slot[4][j] = 3'd0;
    assign res_level[4][j] = 2'd0;
    assign res_data[4][j] = 40'd0;

    // Each column's two scan loops run south and back north
    assign scan_south[0][j] = scan_in[2*j +: 2];
    assign scan_north[4][j] = scan_south[4][j];
    assign scan_out[2*j +: 2] = scan_north[0][j];
  end

  // Strip chains are stitched by the flow
  assign scan_out[11:8] = 4'd0;

  for (genvar i = 0; i < 4; i++) begin : g_edge
    assign east_valid[i][0] = 1'b0;
    assign east_hold[i][0] = 1'b0;
    assign east_c[i][0] = 18'd0;
    assign east_s_re[i][0] = 18'd0;
    assign east_s_im[i][0] = 18'd0;
    assign east_k[i][0] = 4'd0;
    assign west_valid[i][4] = 1'b0;
    assign west_hold[i][4] = 1'b0;
    assign west_c[i][4] = 18'd0;
    assign west_s_re[i][4] = 18'd0;
    assign west_s_im[i][4] = 18'd0;
    assign west_k[i][4] = 4'd0;
  end

  // Tile array, tile (i, j) in row i from the north and column j from the west
  qrd_tile u_tile_00 (
    .clk             (clk),
    .rst_in          (tile_reset[0][0]),
    .rst_out         (tile_reset[1][0]),
    .diagonal        (1'b1),
    .scan_en_in      (scan_en_0[0]),
    .scan_en_out     (scan_en_1[0]),
    .row_in_valid    (row_valid[0][0]),
    .row_in_mode     (row_mode[0][0]),
    .row_in_first    (row_first[0][0]),
    .row_in_last     (row_last[0][0]),
    .row_in_unit     (row_unit[0][0]),
    .row_in_slot     (row_slot[0][0]),
    .row_in_ctx      (row_ctx[0][0]),
    .row_in_data     (row_data[0][0]),
    .row_out_valid   (row_valid[1][0]),
    .row_out_mode    (row_mode[1][0]),
    .row_out_first   (row_first[1][0]),
    .row_out_last    (row_last[1][0]),
    .row_out_unit    (row_unit[1][0]),
    .row_out_slot    (row_slot[1][0]),
    .row_out_ctx     (row_ctx[1][0]),
    .row_out_data    (row_data[1][0]),
    .rot_in_w_valid  (east_valid[0][0]),
    .rot_in_w_hold   (east_hold[0][0]),
    .rot_in_w_c      (east_c[0][0]),
    .rot_in_w_s_re   (east_s_re[0][0]),
    .rot_in_w_s_im   (east_s_im[0][0]),
    .rot_in_w_k      (east_k[0][0]),
    .rot_out_e_valid (east_valid[0][1]),
    .rot_out_e_hold  (east_hold[0][1]),
    .rot_out_e_c     (east_c[0][1]),
    .rot_out_e_s_re  (east_s_re[0][1]),
    .rot_out_e_s_im  (east_s_im[0][1]),
    .rot_out_e_k     (east_k[0][1]),
    .rot_in_e_valid  (west_valid[0][1]),
    .rot_in_e_hold   (west_hold[0][1]),
    .rot_in_e_c      (west_c[0][1]),
    .rot_in_e_s_re   (west_s_re[0][1]),
    .rot_in_e_s_im   (west_s_im[0][1]),
    .rot_in_e_k      (west_k[0][1]),
    .rot_out_w_valid (west_valid[0][0]),
    .rot_out_w_hold  (west_hold[0][0]),
    .rot_out_w_c     (west_c[0][0]),
    .rot_out_w_s_re  (west_s_re[0][0]),
    .rot_out_w_s_im  (west_s_im[0][0]),
    .rot_out_w_k     (west_k[0][0]),
    .res_in_valid    (res_valid[1][0]),
    .res_in_ctx      (res_ctx[1][0]),
    .res_in_slot     (res_slot[1][0]),
    .res_in_level    (res_level[1][0]),
    .res_in_data     (res_data[1][0]),
    .res_out_valid   (res_valid[0][0]),
    .res_out_ctx     (res_ctx[0][0]),
    .res_out_slot    (res_slot[0][0]),
    .res_out_level   (res_level[0][0]),
    .res_out_data    (res_data[0][0]),
    .scan_in_n       (scan_south[0][0]),
    .scan_out_s      (scan_south[1][0]),
    .scan_in_s       (scan_north[1][0]),
    .scan_out_n      (scan_north[0][0])
  );

  qrd_tile u_tile_01 (
    .clk             (clk),
    .rst_in          (tile_reset[0][1]),
    .rst_out         (tile_reset[1][1]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_0[1]),
    .scan_en_out     (scan_en_1[1]),
    .row_in_valid    (row_valid[0][1]),
    .row_in_mode     (row_mode[0][1]),
    .row_in_first    (row_first[0][1]),
    .row_in_last     (row_last[0][1]),
    .row_in_unit     (row_unit[0][1]),
    .row_in_slot     (row_slot[0][1]),
    .row_in_ctx      (row_ctx[0][1]),
    .row_in_data     (row_data[0][1]),
    .row_out_valid   (row_valid[1][1]),
    .row_out_mode    (row_mode[1][1]),
    .row_out_first   (row_first[1][1]),
    .row_out_last    (row_last[1][1]),
    .row_out_unit    (row_unit[1][1]),
    .row_out_slot    (row_slot[1][1]),
    .row_out_ctx     (row_ctx[1][1]),
    .row_out_data    (row_data[1][1]),
    .rot_in_w_valid  (east_valid[0][1]),
    .rot_in_w_hold   (east_hold[0][1]),
    .rot_in_w_c      (east_c[0][1]),
    .rot_in_w_s_re   (east_s_re[0][1]),
    .rot_in_w_s_im   (east_s_im[0][1]),
    .rot_in_w_k      (east_k[0][1]),
    .rot_out_e_valid (east_valid[0][2]),
    .rot_out_e_hold  (east_hold[0][2]),
    .rot_out_e_c     (east_c[0][2]),
    .rot_out_e_s_re  (east_s_re[0][2]),
    .rot_out_e_s_im  (east_s_im[0][2]),
    .rot_out_e_k     (east_k[0][2]),
    .rot_in_e_valid  (west_valid[0][2]),
    .rot_in_e_hold   (west_hold[0][2]),
    .rot_in_e_c      (west_c[0][2]),
    .rot_in_e_s_re   (west_s_re[0][2]),
    .rot_in_e_s_im   (west_s_im[0][2]),
    .rot_in_e_k      (west_k[0][2]),
    .rot_out_w_valid (west_valid[0][1]),
    .rot_out_w_hold  (west_hold[0][1]),
    .rot_out_w_c     (west_c[0][1]),
    .rot_out_w_s_re  (west_s_re[0][1]),
    .rot_out_w_s_im  (west_s_im[0][1]),
    .rot_out_w_k     (west_k[0][1]),
    .res_in_valid    (res_valid[1][1]),
    .res_in_ctx      (res_ctx[1][1]),
    .res_in_slot     (res_slot[1][1]),
    .res_in_level    (res_level[1][1]),
    .res_in_data     (res_data[1][1]),
    .res_out_valid   (res_valid[0][1]),
    .res_out_ctx     (res_ctx[0][1]),
    .res_out_slot    (res_slot[0][1]),
    .res_out_level   (res_level[0][1]),
    .res_out_data    (res_data[0][1]),
    .scan_in_n       (scan_south[0][1]),
    .scan_out_s      (scan_south[1][1]),
    .scan_in_s       (scan_north[1][1]),
    .scan_out_n      (scan_north[0][1])
  );

  qrd_tile u_tile_02 (
    .clk             (clk),
    .rst_in          (tile_reset[0][2]),
    .rst_out         (tile_reset[1][2]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_0[2]),
    .scan_en_out     (scan_en_1[2]),
    .row_in_valid    (row_valid[0][2]),
    .row_in_mode     (row_mode[0][2]),
    .row_in_first    (row_first[0][2]),
    .row_in_last     (row_last[0][2]),
    .row_in_unit     (row_unit[0][2]),
    .row_in_slot     (row_slot[0][2]),
    .row_in_ctx      (row_ctx[0][2]),
    .row_in_data     (row_data[0][2]),
    .row_out_valid   (row_valid[1][2]),
    .row_out_mode    (row_mode[1][2]),
    .row_out_first   (row_first[1][2]),
    .row_out_last    (row_last[1][2]),
    .row_out_unit    (row_unit[1][2]),
    .row_out_slot    (row_slot[1][2]),
    .row_out_ctx     (row_ctx[1][2]),
    .row_out_data    (row_data[1][2]),
    .rot_in_w_valid  (east_valid[0][2]),
    .rot_in_w_hold   (east_hold[0][2]),
    .rot_in_w_c      (east_c[0][2]),
    .rot_in_w_s_re   (east_s_re[0][2]),
    .rot_in_w_s_im   (east_s_im[0][2]),
    .rot_in_w_k      (east_k[0][2]),
    .rot_out_e_valid (east_valid[0][3]),
    .rot_out_e_hold  (east_hold[0][3]),
    .rot_out_e_c     (east_c[0][3]),
    .rot_out_e_s_re  (east_s_re[0][3]),
    .rot_out_e_s_im  (east_s_im[0][3]),
    .rot_out_e_k     (east_k[0][3]),
    .rot_in_e_valid  (west_valid[0][3]),
    .rot_in_e_hold   (west_hold[0][3]),
    .rot_in_e_c      (west_c[0][3]),
    .rot_in_e_s_re   (west_s_re[0][3]),
    .rot_in_e_s_im   (west_s_im[0][3]),
    .rot_in_e_k      (west_k[0][3]),
    .rot_out_w_valid (west_valid[0][2]),
    .rot_out_w_hold  (west_hold[0][2]),
    .rot_out_w_c     (west_c[0][2]),
    .rot_out_w_s_re  (west_s_re[0][2]),
    .rot_out_w_s_im  (west_s_im[0][2]),
    .rot_out_w_k     (west_k[0][2]),
    .res_in_valid    (res_valid[1][2]),
    .res_in_ctx      (res_ctx[1][2]),
    .res_in_slot     (res_slot[1][2]),
    .res_in_level    (res_level[1][2]),
    .res_in_data     (res_data[1][2]),
    .res_out_valid   (res_valid[0][2]),
    .res_out_ctx     (res_ctx[0][2]),
    .res_out_slot    (res_slot[0][2]),
    .res_out_level   (res_level[0][2]),
    .res_out_data    (res_data[0][2]),
    .scan_in_n       (scan_south[0][2]),
    .scan_out_s      (scan_south[1][2]),
    .scan_in_s       (scan_north[1][2]),
    .scan_out_n      (scan_north[0][2])
  );

  qrd_tile u_tile_03 (
    .clk             (clk),
    .rst_in          (tile_reset[0][3]),
    .rst_out         (tile_reset[1][3]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_0[3]),
    .scan_en_out     (scan_en_1[3]),
    .row_in_valid    (row_valid[0][3]),
    .row_in_mode     (row_mode[0][3]),
    .row_in_first    (row_first[0][3]),
    .row_in_last     (row_last[0][3]),
    .row_in_unit     (row_unit[0][3]),
    .row_in_slot     (row_slot[0][3]),
    .row_in_ctx      (row_ctx[0][3]),
    .row_in_data     (row_data[0][3]),
    .row_out_valid   (row_valid[1][3]),
    .row_out_mode    (row_mode[1][3]),
    .row_out_first   (row_first[1][3]),
    .row_out_last    (row_last[1][3]),
    .row_out_unit    (row_unit[1][3]),
    .row_out_slot    (row_slot[1][3]),
    .row_out_ctx     (row_ctx[1][3]),
    .row_out_data    (row_data[1][3]),
    .rot_in_w_valid  (east_valid[0][3]),
    .rot_in_w_hold   (east_hold[0][3]),
    .rot_in_w_c      (east_c[0][3]),
    .rot_in_w_s_re   (east_s_re[0][3]),
    .rot_in_w_s_im   (east_s_im[0][3]),
    .rot_in_w_k      (east_k[0][3]),
    .rot_out_e_valid (east_valid[0][4]),
    .rot_out_e_hold  (east_hold[0][4]),
    .rot_out_e_c     (east_c[0][4]),
    .rot_out_e_s_re  (east_s_re[0][4]),
    .rot_out_e_s_im  (east_s_im[0][4]),
    .rot_out_e_k     (east_k[0][4]),
    .rot_in_e_valid  (west_valid[0][4]),
    .rot_in_e_hold   (west_hold[0][4]),
    .rot_in_e_c      (west_c[0][4]),
    .rot_in_e_s_re   (west_s_re[0][4]),
    .rot_in_e_s_im   (west_s_im[0][4]),
    .rot_in_e_k      (west_k[0][4]),
    .rot_out_w_valid (west_valid[0][3]),
    .rot_out_w_hold  (west_hold[0][3]),
    .rot_out_w_c     (west_c[0][3]),
    .rot_out_w_s_re  (west_s_re[0][3]),
    .rot_out_w_s_im  (west_s_im[0][3]),
    .rot_out_w_k     (west_k[0][3]),
    .res_in_valid    (res_valid[1][3]),
    .res_in_ctx      (res_ctx[1][3]),
    .res_in_slot     (res_slot[1][3]),
    .res_in_level    (res_level[1][3]),
    .res_in_data     (res_data[1][3]),
    .res_out_valid   (res_valid[0][3]),
    .res_out_ctx     (res_ctx[0][3]),
    .res_out_slot    (res_slot[0][3]),
    .res_out_level   (res_level[0][3]),
    .res_out_data    (res_data[0][3]),
    .scan_in_n       (scan_south[0][3]),
    .scan_out_s      (scan_south[1][3]),
    .scan_in_s       (scan_north[1][3]),
    .scan_out_n      (scan_north[0][3])
  );

  qrd_tile u_tile_10 (
    .clk             (clk),
    .rst_in          (tile_reset[1][0]),
    .rst_out         (tile_reset[2][0]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_1[0]),
    .scan_en_out     (scan_en_2[0]),
    .row_in_valid    (row_valid[1][0]),
    .row_in_mode     (row_mode[1][0]),
    .row_in_first    (row_first[1][0]),
    .row_in_last     (row_last[1][0]),
    .row_in_unit     (row_unit[1][0]),
    .row_in_slot     (row_slot[1][0]),
    .row_in_ctx      (row_ctx[1][0]),
    .row_in_data     (row_data[1][0]),
    .row_out_valid   (row_valid[2][0]),
    .row_out_mode    (row_mode[2][0]),
    .row_out_first   (row_first[2][0]),
    .row_out_last    (row_last[2][0]),
    .row_out_unit    (row_unit[2][0]),
    .row_out_slot    (row_slot[2][0]),
    .row_out_ctx     (row_ctx[2][0]),
    .row_out_data    (row_data[2][0]),
    .rot_in_w_valid  (east_valid[1][0]),
    .rot_in_w_hold   (east_hold[1][0]),
    .rot_in_w_c      (east_c[1][0]),
    .rot_in_w_s_re   (east_s_re[1][0]),
    .rot_in_w_s_im   (east_s_im[1][0]),
    .rot_in_w_k      (east_k[1][0]),
    .rot_out_e_valid (east_valid[1][1]),
    .rot_out_e_hold  (east_hold[1][1]),
    .rot_out_e_c     (east_c[1][1]),
    .rot_out_e_s_re  (east_s_re[1][1]),
    .rot_out_e_s_im  (east_s_im[1][1]),
    .rot_out_e_k     (east_k[1][1]),
    .rot_in_e_valid  (west_valid[1][1]),
    .rot_in_e_hold   (west_hold[1][1]),
    .rot_in_e_c      (west_c[1][1]),
    .rot_in_e_s_re   (west_s_re[1][1]),
    .rot_in_e_s_im   (west_s_im[1][1]),
    .rot_in_e_k      (west_k[1][1]),
    .rot_out_w_valid (west_valid[1][0]),
    .rot_out_w_hold  (west_hold[1][0]),
    .rot_out_w_c     (west_c[1][0]),
    .rot_out_w_s_re  (west_s_re[1][0]),
    .rot_out_w_s_im  (west_s_im[1][0]),
    .rot_out_w_k     (west_k[1][0]),
    .res_in_valid    (res_valid[2][0]),
    .res_in_ctx      (res_ctx[2][0]),
    .res_in_slot     (res_slot[2][0]),
    .res_in_level    (res_level[2][0]),
    .res_in_data     (res_data[2][0]),
    .res_out_valid   (res_valid[1][0]),
    .res_out_ctx     (res_ctx[1][0]),
    .res_out_slot    (res_slot[1][0]),
    .res_out_level   (res_level[1][0]),
    .res_out_data    (res_data[1][0]),
    .scan_in_n       (scan_south[1][0]),
    .scan_out_s      (scan_south[2][0]),
    .scan_in_s       (scan_north[2][0]),
    .scan_out_n      (scan_north[1][0])
  );

  qrd_tile u_tile_11 (
    .clk             (clk),
    .rst_in          (tile_reset[1][1]),
    .rst_out         (tile_reset[2][1]),
    .diagonal        (1'b1),
    .scan_en_in      (scan_en_1[1]),
    .scan_en_out     (scan_en_2[1]),
    .row_in_valid    (row_valid[1][1]),
    .row_in_mode     (row_mode[1][1]),
    .row_in_first    (row_first[1][1]),
    .row_in_last     (row_last[1][1]),
    .row_in_unit     (row_unit[1][1]),
    .row_in_slot     (row_slot[1][1]),
    .row_in_ctx      (row_ctx[1][1]),
    .row_in_data     (row_data[1][1]),
    .row_out_valid   (row_valid[2][1]),
    .row_out_mode    (row_mode[2][1]),
    .row_out_first   (row_first[2][1]),
    .row_out_last    (row_last[2][1]),
    .row_out_unit    (row_unit[2][1]),
    .row_out_slot    (row_slot[2][1]),
    .row_out_ctx     (row_ctx[2][1]),
    .row_out_data    (row_data[2][1]),
    .rot_in_w_valid  (east_valid[1][1]),
    .rot_in_w_hold   (east_hold[1][1]),
    .rot_in_w_c      (east_c[1][1]),
    .rot_in_w_s_re   (east_s_re[1][1]),
    .rot_in_w_s_im   (east_s_im[1][1]),
    .rot_in_w_k      (east_k[1][1]),
    .rot_out_e_valid (east_valid[1][2]),
    .rot_out_e_hold  (east_hold[1][2]),
    .rot_out_e_c     (east_c[1][2]),
    .rot_out_e_s_re  (east_s_re[1][2]),
    .rot_out_e_s_im  (east_s_im[1][2]),
    .rot_out_e_k     (east_k[1][2]),
    .rot_in_e_valid  (west_valid[1][2]),
    .rot_in_e_hold   (west_hold[1][2]),
    .rot_in_e_c      (west_c[1][2]),
    .rot_in_e_s_re   (west_s_re[1][2]),
    .rot_in_e_s_im   (west_s_im[1][2]),
    .rot_in_e_k      (west_k[1][2]),
    .rot_out_w_valid (west_valid[1][1]),
    .rot_out_w_hold  (west_hold[1][1]),
    .rot_out_w_c     (west_c[1][1]),
    .rot_out_w_s_re  (west_s_re[1][1]),
    .rot_out_w_s_im  (west_s_im[1][1]),
    .rot_out_w_k     (west_k[1][1]),
    .res_in_valid    (res_valid[2][1]),
    .res_in_ctx      (res_ctx[2][1]),
    .res_in_slot     (res_slot[2][1]),
    .res_in_level    (res_level[2][1]),
    .res_in_data     (res_data[2][1]),
    .res_out_valid   (res_valid[1][1]),
    .res_out_ctx     (res_ctx[1][1]),
    .res_out_slot    (res_slot[1][1]),
    .res_out_level   (res_level[1][1]),
    .res_out_data    (res_data[1][1]),
    .scan_in_n       (scan_south[1][1]),
    .scan_out_s      (scan_south[2][1]),
    .scan_in_s       (scan_north[2][1]),
    .scan_out_n      (scan_north[1][1])
  );

  qrd_tile u_tile_12 (
    .clk             (clk),
    .rst_in          (tile_reset[1][2]),
    .rst_out         (tile_reset[2][2]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_1[2]),
    .scan_en_out     (scan_en_2[2]),
    .row_in_valid    (row_valid[1][2]),
    .row_in_mode     (row_mode[1][2]),
    .row_in_first    (row_first[1][2]),
    .row_in_last     (row_last[1][2]),
    .row_in_unit     (row_unit[1][2]),
    .row_in_slot     (row_slot[1][2]),
    .row_in_ctx      (row_ctx[1][2]),
    .row_in_data     (row_data[1][2]),
    .row_out_valid   (row_valid[2][2]),
    .row_out_mode    (row_mode[2][2]),
    .row_out_first   (row_first[2][2]),
    .row_out_last    (row_last[2][2]),
    .row_out_unit    (row_unit[2][2]),
    .row_out_slot    (row_slot[2][2]),
    .row_out_ctx     (row_ctx[2][2]),
    .row_out_data    (row_data[2][2]),
    .rot_in_w_valid  (east_valid[1][2]),
    .rot_in_w_hold   (east_hold[1][2]),
    .rot_in_w_c      (east_c[1][2]),
    .rot_in_w_s_re   (east_s_re[1][2]),
    .rot_in_w_s_im   (east_s_im[1][2]),
    .rot_in_w_k      (east_k[1][2]),
    .rot_out_e_valid (east_valid[1][3]),
    .rot_out_e_hold  (east_hold[1][3]),
    .rot_out_e_c     (east_c[1][3]),
    .rot_out_e_s_re  (east_s_re[1][3]),
    .rot_out_e_s_im  (east_s_im[1][3]),
    .rot_out_e_k     (east_k[1][3]),
    .rot_in_e_valid  (west_valid[1][3]),
    .rot_in_e_hold   (west_hold[1][3]),
    .rot_in_e_c      (west_c[1][3]),
    .rot_in_e_s_re   (west_s_re[1][3]),
    .rot_in_e_s_im   (west_s_im[1][3]),
    .rot_in_e_k      (west_k[1][3]),
    .rot_out_w_valid (west_valid[1][2]),
    .rot_out_w_hold  (west_hold[1][2]),
    .rot_out_w_c     (west_c[1][2]),
    .rot_out_w_s_re  (west_s_re[1][2]),
    .rot_out_w_s_im  (west_s_im[1][2]),
    .rot_out_w_k     (west_k[1][2]),
    .res_in_valid    (res_valid[2][2]),
    .res_in_ctx      (res_ctx[2][2]),
    .res_in_slot     (res_slot[2][2]),
    .res_in_level    (res_level[2][2]),
    .res_in_data     (res_data[2][2]),
    .res_out_valid   (res_valid[1][2]),
    .res_out_ctx     (res_ctx[1][2]),
    .res_out_slot    (res_slot[1][2]),
    .res_out_level   (res_level[1][2]),
    .res_out_data    (res_data[1][2]),
    .scan_in_n       (scan_south[1][2]),
    .scan_out_s      (scan_south[2][2]),
    .scan_in_s       (scan_north[2][2]),
    .scan_out_n      (scan_north[1][2])
  );

  qrd_tile u_tile_13 (
    .clk             (clk),
    .rst_in          (tile_reset[1][3]),
    .rst_out         (tile_reset[2][3]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_1[3]),
    .scan_en_out     (scan_en_2[3]),
    .row_in_valid    (row_valid[1][3]),
    .row_in_mode     (row_mode[1][3]),
    .row_in_first    (row_first[1][3]),
    .row_in_last     (row_last[1][3]),
    .row_in_unit     (row_unit[1][3]),
    .row_in_slot     (row_slot[1][3]),
    .row_in_ctx      (row_ctx[1][3]),
    .row_in_data     (row_data[1][3]),
    .row_out_valid   (row_valid[2][3]),
    .row_out_mode    (row_mode[2][3]),
    .row_out_first   (row_first[2][3]),
    .row_out_last    (row_last[2][3]),
    .row_out_unit    (row_unit[2][3]),
    .row_out_slot    (row_slot[2][3]),
    .row_out_ctx     (row_ctx[2][3]),
    .row_out_data    (row_data[2][3]),
    .rot_in_w_valid  (east_valid[1][3]),
    .rot_in_w_hold   (east_hold[1][3]),
    .rot_in_w_c      (east_c[1][3]),
    .rot_in_w_s_re   (east_s_re[1][3]),
    .rot_in_w_s_im   (east_s_im[1][3]),
    .rot_in_w_k      (east_k[1][3]),
    .rot_out_e_valid (east_valid[1][4]),
    .rot_out_e_hold  (east_hold[1][4]),
    .rot_out_e_c     (east_c[1][4]),
    .rot_out_e_s_re  (east_s_re[1][4]),
    .rot_out_e_s_im  (east_s_im[1][4]),
    .rot_out_e_k     (east_k[1][4]),
    .rot_in_e_valid  (west_valid[1][4]),
    .rot_in_e_hold   (west_hold[1][4]),
    .rot_in_e_c      (west_c[1][4]),
    .rot_in_e_s_re   (west_s_re[1][4]),
    .rot_in_e_s_im   (west_s_im[1][4]),
    .rot_in_e_k      (west_k[1][4]),
    .rot_out_w_valid (west_valid[1][3]),
    .rot_out_w_hold  (west_hold[1][3]),
    .rot_out_w_c     (west_c[1][3]),
    .rot_out_w_s_re  (west_s_re[1][3]),
    .rot_out_w_s_im  (west_s_im[1][3]),
    .rot_out_w_k     (west_k[1][3]),
    .res_in_valid    (res_valid[2][3]),
    .res_in_ctx      (res_ctx[2][3]),
    .res_in_slot     (res_slot[2][3]),
    .res_in_level    (res_level[2][3]),
    .res_in_data     (res_data[2][3]),
    .res_out_valid   (res_valid[1][3]),
    .res_out_ctx     (res_ctx[1][3]),
    .res_out_slot    (res_slot[1][3]),
    .res_out_level   (res_level[1][3]),
    .res_out_data    (res_data[1][3]),
    .scan_in_n       (scan_south[1][3]),
    .scan_out_s      (scan_south[2][3]),
    .scan_in_s       (scan_north[2][3]),
    .scan_out_n      (scan_north[1][3])
  );

  qrd_tile u_tile_20 (
    .clk             (clk),
    .rst_in          (tile_reset[2][0]),
    .rst_out         (tile_reset[3][0]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_2[0]),
    .scan_en_out     (scan_en_3[0]),
    .row_in_valid    (row_valid[2][0]),
    .row_in_mode     (row_mode[2][0]),
    .row_in_first    (row_first[2][0]),
    .row_in_last     (row_last[2][0]),
    .row_in_unit     (row_unit[2][0]),
    .row_in_slot     (row_slot[2][0]),
    .row_in_ctx      (row_ctx[2][0]),
    .row_in_data     (row_data[2][0]),
    .row_out_valid   (row_valid[3][0]),
    .row_out_mode    (row_mode[3][0]),
    .row_out_first   (row_first[3][0]),
    .row_out_last    (row_last[3][0]),
    .row_out_unit    (row_unit[3][0]),
    .row_out_slot    (row_slot[3][0]),
    .row_out_ctx     (row_ctx[3][0]),
    .row_out_data    (row_data[3][0]),
    .rot_in_w_valid  (east_valid[2][0]),
    .rot_in_w_hold   (east_hold[2][0]),
    .rot_in_w_c      (east_c[2][0]),
    .rot_in_w_s_re   (east_s_re[2][0]),
    .rot_in_w_s_im   (east_s_im[2][0]),
    .rot_in_w_k      (east_k[2][0]),
    .rot_out_e_valid (east_valid[2][1]),
    .rot_out_e_hold  (east_hold[2][1]),
    .rot_out_e_c     (east_c[2][1]),
    .rot_out_e_s_re  (east_s_re[2][1]),
    .rot_out_e_s_im  (east_s_im[2][1]),
    .rot_out_e_k     (east_k[2][1]),
    .rot_in_e_valid  (west_valid[2][1]),
    .rot_in_e_hold   (west_hold[2][1]),
    .rot_in_e_c      (west_c[2][1]),
    .rot_in_e_s_re   (west_s_re[2][1]),
    .rot_in_e_s_im   (west_s_im[2][1]),
    .rot_in_e_k      (west_k[2][1]),
    .rot_out_w_valid (west_valid[2][0]),
    .rot_out_w_hold  (west_hold[2][0]),
    .rot_out_w_c     (west_c[2][0]),
    .rot_out_w_s_re  (west_s_re[2][0]),
    .rot_out_w_s_im  (west_s_im[2][0]),
    .rot_out_w_k     (west_k[2][0]),
    .res_in_valid    (res_valid[3][0]),
    .res_in_ctx      (res_ctx[3][0]),
    .res_in_slot     (res_slot[3][0]),
    .res_in_level    (res_level[3][0]),
    .res_in_data     (res_data[3][0]),
    .res_out_valid   (res_valid[2][0]),
    .res_out_ctx     (res_ctx[2][0]),
    .res_out_slot    (res_slot[2][0]),
    .res_out_level   (res_level[2][0]),
    .res_out_data    (res_data[2][0]),
    .scan_in_n       (scan_south[2][0]),
    .scan_out_s      (scan_south[3][0]),
    .scan_in_s       (scan_north[3][0]),
    .scan_out_n      (scan_north[2][0])
  );

  qrd_tile u_tile_21 (
    .clk             (clk),
    .rst_in          (tile_reset[2][1]),
    .rst_out         (tile_reset[3][1]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_2[1]),
    .scan_en_out     (scan_en_3[1]),
    .row_in_valid    (row_valid[2][1]),
    .row_in_mode     (row_mode[2][1]),
    .row_in_first    (row_first[2][1]),
    .row_in_last     (row_last[2][1]),
    .row_in_unit     (row_unit[2][1]),
    .row_in_slot     (row_slot[2][1]),
    .row_in_ctx      (row_ctx[2][1]),
    .row_in_data     (row_data[2][1]),
    .row_out_valid   (row_valid[3][1]),
    .row_out_mode    (row_mode[3][1]),
    .row_out_first   (row_first[3][1]),
    .row_out_last    (row_last[3][1]),
    .row_out_unit    (row_unit[3][1]),
    .row_out_slot    (row_slot[3][1]),
    .row_out_ctx     (row_ctx[3][1]),
    .row_out_data    (row_data[3][1]),
    .rot_in_w_valid  (east_valid[2][1]),
    .rot_in_w_hold   (east_hold[2][1]),
    .rot_in_w_c      (east_c[2][1]),
    .rot_in_w_s_re   (east_s_re[2][1]),
    .rot_in_w_s_im   (east_s_im[2][1]),
    .rot_in_w_k      (east_k[2][1]),
    .rot_out_e_valid (east_valid[2][2]),
    .rot_out_e_hold  (east_hold[2][2]),
    .rot_out_e_c     (east_c[2][2]),
    .rot_out_e_s_re  (east_s_re[2][2]),
    .rot_out_e_s_im  (east_s_im[2][2]),
    .rot_out_e_k     (east_k[2][2]),
    .rot_in_e_valid  (west_valid[2][2]),
    .rot_in_e_hold   (west_hold[2][2]),
    .rot_in_e_c      (west_c[2][2]),
    .rot_in_e_s_re   (west_s_re[2][2]),
    .rot_in_e_s_im   (west_s_im[2][2]),
    .rot_in_e_k      (west_k[2][2]),
    .rot_out_w_valid (west_valid[2][1]),
    .rot_out_w_hold  (west_hold[2][1]),
    .rot_out_w_c     (west_c[2][1]),
    .rot_out_w_s_re  (west_s_re[2][1]),
    .rot_out_w_s_im  (west_s_im[2][1]),
    .rot_out_w_k     (west_k[2][1]),
    .res_in_valid    (res_valid[3][1]),
    .res_in_ctx      (res_ctx[3][1]),
    .res_in_slot     (res_slot[3][1]),
    .res_in_level    (res_level[3][1]),
    .res_in_data     (res_data[3][1]),
    .res_out_valid   (res_valid[2][1]),
    .res_out_ctx     (res_ctx[2][1]),
    .res_out_slot    (res_slot[2][1]),
    .res_out_level   (res_level[2][1]),
    .res_out_data    (res_data[2][1]),
    .scan_in_n       (scan_south[2][1]),
    .scan_out_s      (scan_south[3][1]),
    .scan_in_s       (scan_north[3][1]),
    .scan_out_n      (scan_north[2][1])
  );

  qrd_tile u_tile_22 (
    .clk             (clk),
    .rst_in          (tile_reset[2][2]),
    .rst_out         (tile_reset[3][2]),
    .diagonal        (1'b1),
    .scan_en_in      (scan_en_2[2]),
    .scan_en_out     (scan_en_3[2]),
    .row_in_valid    (row_valid[2][2]),
    .row_in_mode     (row_mode[2][2]),
    .row_in_first    (row_first[2][2]),
    .row_in_last     (row_last[2][2]),
    .row_in_unit     (row_unit[2][2]),
    .row_in_slot     (row_slot[2][2]),
    .row_in_ctx      (row_ctx[2][2]),
    .row_in_data     (row_data[2][2]),
    .row_out_valid   (row_valid[3][2]),
    .row_out_mode    (row_mode[3][2]),
    .row_out_first   (row_first[3][2]),
    .row_out_last    (row_last[3][2]),
    .row_out_unit    (row_unit[3][2]),
    .row_out_slot    (row_slot[3][2]),
    .row_out_ctx     (row_ctx[3][2]),
    .row_out_data    (row_data[3][2]),
    .rot_in_w_valid  (east_valid[2][2]),
    .rot_in_w_hold   (east_hold[2][2]),
    .rot_in_w_c      (east_c[2][2]),
    .rot_in_w_s_re   (east_s_re[2][2]),
    .rot_in_w_s_im   (east_s_im[2][2]),
    .rot_in_w_k      (east_k[2][2]),
    .rot_out_e_valid (east_valid[2][3]),
    .rot_out_e_hold  (east_hold[2][3]),
    .rot_out_e_c     (east_c[2][3]),
    .rot_out_e_s_re  (east_s_re[2][3]),
    .rot_out_e_s_im  (east_s_im[2][3]),
    .rot_out_e_k     (east_k[2][3]),
    .rot_in_e_valid  (west_valid[2][3]),
    .rot_in_e_hold   (west_hold[2][3]),
    .rot_in_e_c      (west_c[2][3]),
    .rot_in_e_s_re   (west_s_re[2][3]),
    .rot_in_e_s_im   (west_s_im[2][3]),
    .rot_in_e_k      (west_k[2][3]),
    .rot_out_w_valid (west_valid[2][2]),
    .rot_out_w_hold  (west_hold[2][2]),
    .rot_out_w_c     (west_c[2][2]),
    .rot_out_w_s_re  (west_s_re[2][2]),
    .rot_out_w_s_im  (west_s_im[2][2]),
    .rot_out_w_k     (west_k[2][2]),
    .res_in_valid    (res_valid[3][2]),
    .res_in_ctx      (res_ctx[3][2]),
    .res_in_slot     (res_slot[3][2]),
    .res_in_level    (res_level[3][2]),
    .res_in_data     (res_data[3][2]),
    .res_out_valid   (res_valid[2][2]),
    .res_out_ctx     (res_ctx[2][2]),
    .res_out_slot    (res_slot[2][2]),
    .res_out_level   (res_level[2][2]),
    .res_out_data    (res_data[2][2]),
    .scan_in_n       (scan_south[2][2]),
    .scan_out_s      (scan_south[3][2]),
    .scan_in_s       (scan_north[3][2]),
    .scan_out_n      (scan_north[2][2])
  );

  qrd_tile u_tile_23 (
    .clk             (clk),
    .rst_in          (tile_reset[2][3]),
    .rst_out         (tile_reset[3][3]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_2[3]),
    .scan_en_out     (scan_en_3[3]),
    .row_in_valid    (row_valid[2][3]),
    .row_in_mode     (row_mode[2][3]),
    .row_in_first    (row_first[2][3]),
    .row_in_last     (row_last[2][3]),
    .row_in_unit     (row_unit[2][3]),
    .row_in_slot     (row_slot[2][3]),
    .row_in_ctx      (row_ctx[2][3]),
    .row_in_data     (row_data[2][3]),
    .row_out_valid   (row_valid[3][3]),
    .row_out_mode    (row_mode[3][3]),
    .row_out_first   (row_first[3][3]),
    .row_out_last    (row_last[3][3]),
    .row_out_unit    (row_unit[3][3]),
    .row_out_slot    (row_slot[3][3]),
    .row_out_ctx     (row_ctx[3][3]),
    .row_out_data    (row_data[3][3]),
    .rot_in_w_valid  (east_valid[2][3]),
    .rot_in_w_hold   (east_hold[2][3]),
    .rot_in_w_c      (east_c[2][3]),
    .rot_in_w_s_re   (east_s_re[2][3]),
    .rot_in_w_s_im   (east_s_im[2][3]),
    .rot_in_w_k      (east_k[2][3]),
    .rot_out_e_valid (east_valid[2][4]),
    .rot_out_e_hold  (east_hold[2][4]),
    .rot_out_e_c     (east_c[2][4]),
    .rot_out_e_s_re  (east_s_re[2][4]),
    .rot_out_e_s_im  (east_s_im[2][4]),
    .rot_out_e_k     (east_k[2][4]),
    .rot_in_e_valid  (west_valid[2][4]),
    .rot_in_e_hold   (west_hold[2][4]),
    .rot_in_e_c      (west_c[2][4]),
    .rot_in_e_s_re   (west_s_re[2][4]),
    .rot_in_e_s_im   (west_s_im[2][4]),
    .rot_in_e_k      (west_k[2][4]),
    .rot_out_w_valid (west_valid[2][3]),
    .rot_out_w_hold  (west_hold[2][3]),
    .rot_out_w_c     (west_c[2][3]),
    .rot_out_w_s_re  (west_s_re[2][3]),
    .rot_out_w_s_im  (west_s_im[2][3]),
    .rot_out_w_k     (west_k[2][3]),
    .res_in_valid    (res_valid[3][3]),
    .res_in_ctx      (res_ctx[3][3]),
    .res_in_slot     (res_slot[3][3]),
    .res_in_level    (res_level[3][3]),
    .res_in_data     (res_data[3][3]),
    .res_out_valid   (res_valid[2][3]),
    .res_out_ctx     (res_ctx[2][3]),
    .res_out_slot    (res_slot[2][3]),
    .res_out_level   (res_level[2][3]),
    .res_out_data    (res_data[2][3]),
    .scan_in_n       (scan_south[2][3]),
    .scan_out_s      (scan_south[3][3]),
    .scan_in_s       (scan_north[3][3]),
    .scan_out_n      (scan_north[2][3])
  );

  qrd_tile u_tile_30 (
    .clk             (clk),
    .rst_in          (tile_reset[3][0]),
    .rst_out         (tile_reset[4][0]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_3[0]),
    .scan_en_out     (scan_en_4[0]),
    .row_in_valid    (row_valid[3][0]),
    .row_in_mode     (row_mode[3][0]),
    .row_in_first    (row_first[3][0]),
    .row_in_last     (row_last[3][0]),
    .row_in_unit     (row_unit[3][0]),
    .row_in_slot     (row_slot[3][0]),
    .row_in_ctx      (row_ctx[3][0]),
    .row_in_data     (row_data[3][0]),
    .row_out_valid   (row_valid[4][0]),
    .row_out_mode    (row_mode[4][0]),
    .row_out_first   (row_first[4][0]),
    .row_out_last    (row_last[4][0]),
    .row_out_unit    (row_unit[4][0]),
    .row_out_slot    (row_slot[4][0]),
    .row_out_ctx     (row_ctx[4][0]),
    .row_out_data    (row_data[4][0]),
    .rot_in_w_valid  (east_valid[3][0]),
    .rot_in_w_hold   (east_hold[3][0]),
    .rot_in_w_c      (east_c[3][0]),
    .rot_in_w_s_re   (east_s_re[3][0]),
    .rot_in_w_s_im   (east_s_im[3][0]),
    .rot_in_w_k      (east_k[3][0]),
    .rot_out_e_valid (east_valid[3][1]),
    .rot_out_e_hold  (east_hold[3][1]),
    .rot_out_e_c     (east_c[3][1]),
    .rot_out_e_s_re  (east_s_re[3][1]),
    .rot_out_e_s_im  (east_s_im[3][1]),
    .rot_out_e_k     (east_k[3][1]),
    .rot_in_e_valid  (west_valid[3][1]),
    .rot_in_e_hold   (west_hold[3][1]),
    .rot_in_e_c      (west_c[3][1]),
    .rot_in_e_s_re   (west_s_re[3][1]),
    .rot_in_e_s_im   (west_s_im[3][1]),
    .rot_in_e_k      (west_k[3][1]),
    .rot_out_w_valid (west_valid[3][0]),
    .rot_out_w_hold  (west_hold[3][0]),
    .rot_out_w_c     (west_c[3][0]),
    .rot_out_w_s_re  (west_s_re[3][0]),
    .rot_out_w_s_im  (west_s_im[3][0]),
    .rot_out_w_k     (west_k[3][0]),
    .res_in_valid    (res_valid[4][0]),
    .res_in_ctx      (res_ctx[4][0]),
    .res_in_slot     (res_slot[4][0]),
    .res_in_level    (res_level[4][0]),
    .res_in_data     (res_data[4][0]),
    .res_out_valid   (res_valid[3][0]),
    .res_out_ctx     (res_ctx[3][0]),
    .res_out_slot    (res_slot[3][0]),
    .res_out_level   (res_level[3][0]),
    .res_out_data    (res_data[3][0]),
    .scan_in_n       (scan_south[3][0]),
    .scan_out_s      (scan_south[4][0]),
    .scan_in_s       (scan_north[4][0]),
    .scan_out_n      (scan_north[3][0])
  );

  qrd_tile u_tile_31 (
    .clk             (clk),
    .rst_in          (tile_reset[3][1]),
    .rst_out         (tile_reset[4][1]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_3[1]),
    .scan_en_out     (scan_en_4[1]),
    .row_in_valid    (row_valid[3][1]),
    .row_in_mode     (row_mode[3][1]),
    .row_in_first    (row_first[3][1]),
    .row_in_last     (row_last[3][1]),
    .row_in_unit     (row_unit[3][1]),
    .row_in_slot     (row_slot[3][1]),
    .row_in_ctx      (row_ctx[3][1]),
    .row_in_data     (row_data[3][1]),
    .row_out_valid   (row_valid[4][1]),
    .row_out_mode    (row_mode[4][1]),
    .row_out_first   (row_first[4][1]),
    .row_out_last    (row_last[4][1]),
    .row_out_unit    (row_unit[4][1]),
    .row_out_slot    (row_slot[4][1]),
    .row_out_ctx     (row_ctx[4][1]),
    .row_out_data    (row_data[4][1]),
    .rot_in_w_valid  (east_valid[3][1]),
    .rot_in_w_hold   (east_hold[3][1]),
    .rot_in_w_c      (east_c[3][1]),
    .rot_in_w_s_re   (east_s_re[3][1]),
    .rot_in_w_s_im   (east_s_im[3][1]),
    .rot_in_w_k      (east_k[3][1]),
    .rot_out_e_valid (east_valid[3][2]),
    .rot_out_e_hold  (east_hold[3][2]),
    .rot_out_e_c     (east_c[3][2]),
    .rot_out_e_s_re  (east_s_re[3][2]),
    .rot_out_e_s_im  (east_s_im[3][2]),
    .rot_out_e_k     (east_k[3][2]),
    .rot_in_e_valid  (west_valid[3][2]),
    .rot_in_e_hold   (west_hold[3][2]),
    .rot_in_e_c      (west_c[3][2]),
    .rot_in_e_s_re   (west_s_re[3][2]),
    .rot_in_e_s_im   (west_s_im[3][2]),
    .rot_in_e_k      (west_k[3][2]),
    .rot_out_w_valid (west_valid[3][1]),
    .rot_out_w_hold  (west_hold[3][1]),
    .rot_out_w_c     (west_c[3][1]),
    .rot_out_w_s_re  (west_s_re[3][1]),
    .rot_out_w_s_im  (west_s_im[3][1]),
    .rot_out_w_k     (west_k[3][1]),
    .res_in_valid    (res_valid[4][1]),
    .res_in_ctx      (res_ctx[4][1]),
    .res_in_slot     (res_slot[4][1]),
    .res_in_level    (res_level[4][1]),
    .res_in_data     (res_data[4][1]),
    .res_out_valid   (res_valid[3][1]),
    .res_out_ctx     (res_ctx[3][1]),
    .res_out_slot    (res_slot[3][1]),
    .res_out_level   (res_level[3][1]),
    .res_out_data    (res_data[3][1]),
    .scan_in_n       (scan_south[3][1]),
    .scan_out_s      (scan_south[4][1]),
    .scan_in_s       (scan_north[4][1]),
    .scan_out_n      (scan_north[3][1])
  );

  qrd_tile u_tile_32 (
    .clk             (clk),
    .rst_in          (tile_reset[3][2]),
    .rst_out         (tile_reset[4][2]),
    .diagonal        (1'b0),
    .scan_en_in      (scan_en_3[2]),
    .scan_en_out     (scan_en_4[2]),
    .row_in_valid    (row_valid[3][2]),
    .row_in_mode     (row_mode[3][2]),
    .row_in_first    (row_first[3][2]),
    .row_in_last     (row_last[3][2]),
    .row_in_unit     (row_unit[3][2]),
    .row_in_slot     (row_slot[3][2]),
    .row_in_ctx      (row_ctx[3][2]),
    .row_in_data     (row_data[3][2]),
    .row_out_valid   (row_valid[4][2]),
    .row_out_mode    (row_mode[4][2]),
    .row_out_first   (row_first[4][2]),
    .row_out_last    (row_last[4][2]),
    .row_out_unit    (row_unit[4][2]),
    .row_out_slot    (row_slot[4][2]),
    .row_out_ctx     (row_ctx[4][2]),
    .row_out_data    (row_data[4][2]),
    .rot_in_w_valid  (east_valid[3][2]),
    .rot_in_w_hold   (east_hold[3][2]),
    .rot_in_w_c      (east_c[3][2]),
    .rot_in_w_s_re   (east_s_re[3][2]),
    .rot_in_w_s_im   (east_s_im[3][2]),
    .rot_in_w_k      (east_k[3][2]),
    .rot_out_e_valid (east_valid[3][3]),
    .rot_out_e_hold  (east_hold[3][3]),
    .rot_out_e_c     (east_c[3][3]),
    .rot_out_e_s_re  (east_s_re[3][3]),
    .rot_out_e_s_im  (east_s_im[3][3]),
    .rot_out_e_k     (east_k[3][3]),
    .rot_in_e_valid  (west_valid[3][3]),
    .rot_in_e_hold   (west_hold[3][3]),
    .rot_in_e_c      (west_c[3][3]),
    .rot_in_e_s_re   (west_s_re[3][3]),
    .rot_in_e_s_im   (west_s_im[3][3]),
    .rot_in_e_k      (west_k[3][3]),
    .rot_out_w_valid (west_valid[3][2]),
    .rot_out_w_hold  (west_hold[3][2]),
    .rot_out_w_c     (west_c[3][2]),
    .rot_out_w_s_re  (west_s_re[3][2]),
    .rot_out_w_s_im  (west_s_im[3][2]),
    .rot_out_w_k     (west_k[3][2]),
    .res_in_valid    (res_valid[4][2]),
    .res_in_ctx      (res_ctx[4][2]),
    .res_in_slot     (res_slot[4][2]),
    .res_in_level    (res_level[4][2]),
    .res_in_data     (res_data[4][2]),
    .res_out_valid   (res_valid[3][2]),
    .res_out_ctx     (res_ctx[3][2]),
    .res_out_slot    (res_slot[3][2]),
    .res_out_level   (res_level[3][2]),
    .res_out_data    (res_data[3][2]),
    .scan_in_n       (scan_south[3][2]),
    .scan_out_s      (scan_south[4][2]),
    .scan_in_s       (scan_north[4][2]),
    .scan_out_n      (scan_north[3][2])
  );

  qrd_tile u_tile_33 (
    .clk             (clk),
    .rst_in          (tile_reset[3][3]),
    .rst_out         (tile_reset[4][3]),
    .diagonal        (1'b1),
    .scan_en_in      (scan_en_3[3]),
    .scan_en_out     (scan_en_4[3]),
    .row_in_valid    (row_valid[3][3]),
    .row_in_mode     (row_mode[3][3]),
    .row_in_first    (row_first[3][3]),
    .row_in_last     (row_last[3][3]),
    .row_in_unit     (row_unit[3][3]),
    .row_in_slot     (row_slot[3][3]),
    .row_in_ctx      (row_ctx[3][3]),
    .row_in_data     (row_data[3][3]),
    .row_out_valid   (row_valid[4][3]),
    .row_out_mode    (row_mode[4][3]),
    .row_out_first   (row_first[4][3]),
    .row_out_last    (row_last[4][3]),
    .row_out_unit    (row_unit[4][3]),
    .row_out_slot    (row_slot[4][3]),
    .row_out_ctx     (row_ctx[4][3]),
    .row_out_data    (row_data[4][3]),
    .rot_in_w_valid  (east_valid[3][3]),
    .rot_in_w_hold   (east_hold[3][3]),
    .rot_in_w_c      (east_c[3][3]),
    .rot_in_w_s_re   (east_s_re[3][3]),
    .rot_in_w_s_im   (east_s_im[3][3]),
    .rot_in_w_k      (east_k[3][3]),
    .rot_out_e_valid (east_valid[3][4]),
    .rot_out_e_hold  (east_hold[3][4]),
    .rot_out_e_c     (east_c[3][4]),
    .rot_out_e_s_re  (east_s_re[3][4]),
    .rot_out_e_s_im  (east_s_im[3][4]),
    .rot_out_e_k     (east_k[3][4]),
    .rot_in_e_valid  (west_valid[3][4]),
    .rot_in_e_hold   (west_hold[3][4]),
    .rot_in_e_c      (west_c[3][4]),
    .rot_in_e_s_re   (west_s_re[3][4]),
    .rot_in_e_s_im   (west_s_im[3][4]),
    .rot_in_e_k      (west_k[3][4]),
    .rot_out_w_valid (west_valid[3][3]),
    .rot_out_w_hold  (west_hold[3][3]),
    .rot_out_w_c     (west_c[3][3]),
    .rot_out_w_s_re  (west_s_re[3][3]),
    .rot_out_w_s_im  (west_s_im[3][3]),
    .rot_out_w_k     (west_k[3][3]),
    .res_in_valid    (res_valid[4][3]),
    .res_in_ctx      (res_ctx[4][3]),
    .res_in_slot     (res_slot[4][3]),
    .res_in_level    (res_level[4][3]),
    .res_in_data     (res_data[4][3]),
    .res_out_valid   (res_valid[3][3]),
    .res_out_ctx     (res_ctx[3][3]),
    .res_out_slot    (res_slot[3][3]),
    .res_out_level   (res_level[3][3]),
    .res_out_data    (res_data[3][3]),
    .scan_in_n       (scan_south[3][3]),
    .scan_out_s      (scan_south[4][3]),
    .scan_in_s       (scan_north[4][3]),
    .scan_out_n      (scan_north[3][3])
  );

  // Output banks and lanes
  logic [3:0]   result_valid;
  logic [11:0]  result_slot;
  logic [3:0]   lane_saturated;
  logic [7:0]   pair_full;
  logic [255:0] pair_data_0;
  logic [255:0] pair_data_1;
  logic         take;
  logic         take_pair;
  logic         slot_done;
  logic         out_ready;
  logic [4:0]   out_place;
  logic         out_chol;
  logic [3:0]   out_size;
  logic [9:0]   out_address;
  logic         out_batch_last;
  logic [7*D-1:0] out_exponents;

  for (genvar j = 0; j < 4; j++) begin : g_output
    logic        read_request;
    logic [6:0]  read_address;
    logic        read_grant;
    logic [39:0] read_data;

    qrd_output_bank #(
      .D (D)
    ) u_bank (
      .clk          (clk),
      .reset        (core_reset),
      .gate_test    (scan_en),
      .res_valid    (res_valid[0][j]),
      .res_ctx      (res_ctx[0][j]),
      .res_slot     (res_slot[0][j]),
      .res_level    (res_level[0][j]),
      .res_data     (res_data[0][j]),
      .result_valid (result_valid[j]),
      .result_slot  (result_slot[3*j +: 3]),
      .read_request (read_request),
      .read_address (read_address),
      .read_grant   (read_grant),
      .read_data    (read_data)
    );

    qrd_output_lane #(
      .D      (D),
      .COLUMN (j)
    ) u_lane (
      .clk            (clk),
      .reset          (core_reset),
      .gate_test      (scan_en),
      .slot_ready     (out_ready),
      .slot_place     (out_place),
      .slot_size      (out_size),
      .slot_chol      (out_chol),
      .slot_exponents (out_exponents),
      .slot_done      (slot_done),
      .read_request   (read_request),
      .read_address   (read_address),
      .read_grant     (read_grant),
      .read_data      (read_data),
      .take           (take),
      .take_pair      (take_pair),
      .pair_full      (pair_full[2*j +: 2]),
      .pair_data_0    (pair_data_0[64*j +: 64]),
      .pair_data_1    (pair_data_1[64*j +: 64]),
      .saturated      (lane_saturated[j])
    );
  end

  assign saturation_event = |lane_saturated;

  qrd_slot_tracker #(
    .D (D)
  ) u_slot_tracker (
    .clk                 (clk),
    .reset               (core_reset),
    .gate_test           (scan_en),
    .allocate            (group_start),
    .allocate_chol       (group_chol),
    .allocate_size       (group_size),
    .allocate_address    (group_address),
    .allocate_batch_last (group_batch_last),
    .allocate_free       (slot_free),
    .allocate_slot       (slot_index),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .place_write         (place_write),
    .place_slot          (place_slot),
    .place_ctx           (place_ctx),
    .place_exponent      (place_exponent),
    .slot_done           (slot_done),
    .out_ready           (out_ready),
    .out_place           (out_place),
    .out_chol            (out_chol),
    .out_size            (out_size),
    .out_address         (out_address),
    .out_batch_last      (out_batch_last),
    .out_exponents       (out_exponents)
  );

  // Output port
  qrd_output_port #(
    .D (D)
  ) u_output_port (
    .clk             (clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .gate_test       (scan_en),
    .slot_ready      (out_ready),
    .slot_chol       (out_chol),
    .slot_size       (out_size),
    .slot_address    (out_address),
    .slot_batch_last (out_batch_last),
    .slot_exponents  (out_exponents),
    .slot_done       (slot_done),
    .pair_full       (pair_full),
    .pair_data_0     (pair_data_0),
    .pair_data_1     (pair_data_1),
    .take            (take),
    .take_pair       (take_pair),
    .mvo_valid       (mvo_valid),
    .mvo_ready       (mvo_ready),
    .mvo_data        (mvo_data),
    .mvo_addr        (mvo_addr),
    .mvo_exp         (mvo_exp),
    .batch_issued    (batch_push),
    .busy            (status_busy),
    .batches         (status_batches),
    .matrices        (status_matrices)
  );

endmodule
