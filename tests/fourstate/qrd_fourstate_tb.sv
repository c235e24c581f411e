// Four-state reset check of qrd_top, every register starting unknown
`timescale 1ns / 1fs

module qrd_fourstate_tb;

  // Clocks and minimum reset lengths from Scoria-QRD interface, Resets
  localparam realtime CLK_HALF = 0.508625;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  // A domain's outputs must be known after the two synchronizer stages, the
  // registered reset and the output register have seen the reset, plus one
  // edge for the asynchronous sample.
  localparam int SETTLE_EDGES = 5;

  // Tile boundaries are known once the reset has passed the seven edges down
  // to tile row 3, plus the asynchronous sample and the valid register.
  localparam int TILE_SETTLE_EDGES = 9;

  localparam int IDLE_CYCLES = 64;
  localparam int HANDSHAKE_TIMEOUT = 4000;
  localparam int OUTPUT_TIMEOUT = 20000;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         iss_valid;
  logic         iss_ready;
  logic [1:0]   iss_mode;
  logic [7:0]   iss_count;
  logic [9:0]   iss_base;

  logic         mvi_valid;
  logic         mvi_ready;
  logic [255:0] mvi_data;
  logic [5:0]   mvi_exp;

  logic         mvo_valid;
  logic         mvo_ready;
  logic [255:0] mvo_data;
  logic [9:0]   mvo_addr;
  logic [11:0]  mvo_exp;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  logic         check_core;
  logic         check_axi;
  logic         check_tiles;

  // Tile (i, j) at bit 4i + j
  `define QRD_TILE_PORT(port) { \
    u_dut.u_tile_33.port, u_dut.u_tile_32.port, u_dut.u_tile_31.port, u_dut.u_tile_30.port, \
    u_dut.u_tile_23.port, u_dut.u_tile_22.port, u_dut.u_tile_21.port, u_dut.u_tile_20.port, \
    u_dut.u_tile_13.port, u_dut.u_tile_12.port, u_dut.u_tile_11.port, u_dut.u_tile_10.port, \
    u_dut.u_tile_03.port, u_dut.u_tile_02.port, u_dut.u_tile_01.port, u_dut.u_tile_00.port}

  logic [15:0]  tile_reset;
  logic [15:0]  tile_row_valid;
  logic [15:0]  tile_east_valid;
  logic [15:0]  tile_west_valid;
  logic [15:0]  tile_result_valid;

  assign tile_reset = `QRD_TILE_PORT(rst_out);
  assign tile_row_valid = `QRD_TILE_PORT(row_out_valid);
  assign tile_east_valid = `QRD_TILE_PORT(rot_out_e_valid);
  assign tile_west_valid = `QRD_TILE_PORT(rot_out_w_valid);
  assign tile_result_valid = `QRD_TILE_PORT(res_out_valid);

  qrd_top u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_mode      (iss_mode),
    .iss_count     (iss_count),
    .iss_base      (iss_base),
    .mvi_valid     (mvi_valid),
    .mvi_ready     (mvi_ready),
    .mvi_data      (mvi_data),
    .mvi_exp       (mvi_exp),
    .mvo_valid     (mvo_valid),
    .mvo_ready     (mvo_ready),
    .mvo_data      (mvo_data),
    .mvo_addr      (mvo_addr),
    .mvo_exp       (mvo_exp),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  qrd_fourstate_monitor u_monitor (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .check_core    (check_core),
    .check_axi     (check_axi),
    .check_tiles   (check_tiles),
    .iss_ready     (iss_ready),
    .mvi_ready     (mvi_ready),
    .mvo_valid     (mvo_valid),
    .mvo_data      (mvo_data),
    .mvo_addr      (mvo_addr),
    .mvo_exp       (mvo_exp),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tile_reset        (tile_reset),
    .tile_row_valid    (tile_row_valid),
    .tile_east_valid   (tile_east_valid),
    .tile_west_valid   (tile_west_valid),
    .tile_result_valid (tile_result_valid)
  );

  // Clocks
  // Both edges come from one process, so every axi_clk rising edge falls in
  // the same time step as a clk rising edge.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Edge counts since time zero
  int unsigned core_edges = 0;
  int unsigned axi_edges = 0;
  int unsigned output_beats = 0;

  always @(posedge clk) begin
    core_edges++;
    if (mvo_valid === 1'b1 && mvo_ready === 1'b1) begin
      output_beats++;
    end
  end

  always @(posedge axi_clk) begin
    axi_edges++;
  end

  // Check windows open once the reset has reached each domain's outputs
  always @(negedge clk) begin
    if (core_edges == SETTLE_EDGES && !check_core) begin
      check_core = 1'b1;
      $display("core outputs checked from %0.3f ns, edge %0d of clk", $realtime, core_edges);
    end
    if (core_edges == TILE_SETTLE_EDGES && !check_tiles) begin
      check_tiles = 1'b1;
      $display("tile boundaries checked from %0.3f ns, edge %0d of clk", $realtime, core_edges);
    end
    if (axi_edges == SETTLE_EDGES && !check_axi) begin
      check_axi = 1'b1;
      $display("AXI outputs checked from %0.3f ns, edge %0d of axi_clk", $realtime, axi_edges);
    end
  end

  // Inputs change only on clk falling edges, half a cycle from any rising
  // edge of either clock.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_drive_point;
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // AXI master
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned waited;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure($sformatf("timeout: s_axi_arready for read of 0x%03h", address));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure($sformatf("timeout: s_axi_rvalid for read of 0x%03h", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int unsigned waited;
    logic address_taken;
    logic data_taken;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure($sformatf("timeout: s_axi_awready/s_axi_wready for write of 0x%03h", address));
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      @(negedge clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure($sformatf("timeout: s_axi_bvalid for write of 0x%03h", address));
    end
    response = s_axi_bresp;
    @(posedge axi_clk);
  endtask

  // Register sweep
  // After a reset every register must read its reset value, which catches a
  // clock gate that blocks the reset of a register holding ones.
  task automatic read_registers(input string when, input logic after_reset);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] reset_value;
    logic [1:0]  reset_response;
    string names [7];
    names = '{"ID", "SIGMA", "STATUS", "ERROR_CLEAR", "BATCHES", "MATRICES", "unmapped"};
    for (int r = 0; r < 7; r++) begin
      axi_read(12'(4 * r), data, response);
      $display("%s: read 0x%03h %-11s data %h resp %b", when, 12'(4 * r), names[r], data, response);
      reset_value = (r == 0) ? {24'h5152D0, 8'(qrd_pkg::INTERLEAVE)} : 32'd0;
      reset_response = (r == 6) ? 2'b10 : 2'b00;
      if (after_reset && (data !== reset_value || response !== reset_response)) begin
        u_monitor.report_failure($sformatf("%s %s reads %h resp %b, reset value %h resp %b", when, names[r], data, response, reset_value, reset_response));
      end
    end
  endtask

  // Both resets low together for exactly their minimum lengths (8 clk
  // cycles are 4 axi_clk cycles), released on a clk falling edge
  task automatic reset_both;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * 2 * CLK_HALF);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        #(AXI_RESET_CYCLES * 4 * CLK_HALF);
        axi_rst_n = 1'b1;
        $display("axi_rst_n released at %0.3f ns after %0d axi_clk cycles", $realtime, AXI_RESET_CYCLES);
      end
    join
  endtask

  // Case files
  string case_dir;
  string case_name;
  int    batch_index;

  logic [47:0]  batch_word;
  logic [1:0]   batch_mode;
  logic [7:0]   batch_count;
  logic [9:0]   batch_base;
  logic [15:0]  batch_sigma_mantissa;
  logic [5:0]   batch_sigma_exponent;
  int           batch_matrices;
  int           batch_beats;
  int           beats_before;

  task automatic read_batch;
    int file;
    int status;
    string path;
    path = {case_dir, "/", case_name, ".batches.hex"};
    file = $fopen(path, "r");
    if (file == 0) u_monitor.report_failure({"cannot open ", path});
    beats_before = 0;
    for (int b = 0; b <= batch_index; b++) begin
      status = $fscanf(file, "%h\n", batch_word);
      if (status != 1) u_monitor.report_failure($sformatf("%s has no batch %0d", path, batch_index));
      batch_mode = batch_word[1:0];
      batch_count = batch_word[9:2];
      batch_base = batch_word[19:10];
      batch_sigma_mantissa = batch_word[35:20];
      batch_sigma_exponent = batch_word[41:36];
      batch_matrices = (batch_count == 8'd0) ? 256 : int'(batch_count);
      batch_beats = batch_matrices * ((batch_mode == 2'b01) ? 2 : 4);
      if (b < batch_index) beats_before += batch_beats;
    end
    $fclose(file);
  endtask

  // Issue and input beats
  task automatic issue_batch;
    int unsigned waited;
    @(negedge clk);
    iss_mode = batch_mode;
    iss_count = batch_count;
    iss_base = batch_base;
    iss_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure("timeout: iss_ready");
    end while (iss_ready !== 1'b1);
    @(negedge clk);
    iss_valid = 1'b0;
    iss_mode = '0;
    iss_count = '0;
    iss_base = '0;
  endtask

  task automatic send_beats;
    int file;
    int status;
    int unsigned waited;
    logic [263:0] beat;
    string path;
    path = {case_dir, "/", case_name, ".beats.hex"};
    file = $fopen(path, "r");
    if (file == 0) u_monitor.report_failure({"cannot open ", path});
    for (int b = 0; b < beats_before; b++) begin
      status = $fscanf(file, "%h\n", beat);
    end
    for (int b = 0; b < batch_beats; b++) begin
      status = $fscanf(file, "%h\n", beat);
      if (status != 1) u_monitor.report_failure($sformatf("%s ends before beat %0d", path, beats_before + b));
      @(negedge clk);
      mvi_data = beat[255:0];
      mvi_exp = beat[261:256];
      mvi_valid = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > HANDSHAKE_TIMEOUT) u_monitor.report_failure($sformatf("timeout: mvi_ready for beat %0d", b));
      end while (mvi_ready !== 1'b1);
    end
    @(negedge clk);
    mvi_valid = 1'b0;
    mvi_data = '0;
    mvi_exp = '0;
    $fclose(file);
  endtask

  // Test sequence
  logic [1:0]  response;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "qr_random";
    if (!$value$plusargs("batch=%d", batch_index)) batch_index = 0;

    check_core = 1'b0;
    check_axi = 1'b0;
    check_tiles = 1'b0;

    // Every input known from time zero
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    iss_valid = 1'b0;
    iss_mode = '0;
    iss_count = '0;
    iss_base = '0;
    mvi_valid = 1'b0;
    mvi_data = '0;
    mvi_exp = '0;
    mvo_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    // First reset, from the unknown start
    reset_both();
    core_cycles(IDLE_CYCLES);
    read_registers("first reset", 1'b1);

    // One batch
    read_batch();
    $display("case %s batch %0d: mode %0d, %0d matrices, base %0d, sigma %0d * 2^%0d", case_name, batch_index, batch_mode, batch_matrices, batch_base, batch_sigma_mantissa, $signed(batch_sigma_exponent));
    axi_write(12'h004, {10'd0, batch_sigma_exponent, batch_sigma_mantissa}, response);
    $display("SIGMA write resp %b", response);

    issue_batch();
    send_beats();
    $display("%0d input beats sent by %0.3f ns", batch_beats, $realtime);

    begin : wait_output
      int unsigned waited;
      waited = 0;
      while (output_beats < 2 * batch_matrices) begin
        @(negedge clk);
        waited++;
        if (waited > OUTPUT_TIMEOUT) u_monitor.report_failure($sformatf("timeout: %0d of %0d output beats", output_beats, 2 * batch_matrices));
      end
    end
    $display("%0d output beats taken by %0.3f ns", output_beats, $realtime);

    core_cycles(IDLE_CYCLES);
    read_registers("after batch", 1'b0);

    // Second reset, with SIGMA at all ones and the counters nonzero
    axi_write(12'h004, 32'hFFFF_FFFF, response);
    $display("SIGMA write of all ones resp %b", response);
    @(negedge clk);
    reset_both();
    core_cycles(IDLE_CYCLES);
    read_registers("second reset", 1'b1);

    $display("checked %0d clk edges, %0d axi_clk edges, %0d tile checks, %0d output beats, %0d axi_clk edges in reset", u_monitor.core_checks, u_monitor.axi_checks, u_monitor.tile_checks, u_monitor.payload_checks, u_monitor.reset_checks);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
