// Self-checking top-level testbench of qrd_top
`timescale 1ns/1ps

module qrd_tb;

  localparam int D = qrd_pkg::INTERLEAVE;

  localparam int BATCH_MAX = 256;
  localparam int BEAT_MAX = 8192;
  localparam int EXPECT_MAX = 4096;
  localparam int JOB_MAX = 512;
  localparam int CASE_MAX = 8;
  localparam int AXI_TIMEOUT = 256;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SIGMA = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES = 12'h010;
  localparam logic [11:0] ADDR_MATRICES = 12'h014;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] MODE_QR = 2'b00;
  localparam logic [1:0] MODE_CHOLESKY = 2'b01;

  localparam logic [31:0] SIGMA_MASK = 32'h003F_FFFF;
  localparam logic [31:0] ID_VALUE = {24'h5152D0, 8'(D)};

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_RESERVED = 1;
  localparam int STATUS_SATURATED = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_aligned = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 1.01725;
  real drive_delay = 0.25;

  // Ports
  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [1:0] iss_mode = '0;
  logic [7:0] iss_count = '0;
  logic [9:0] iss_base = '0;
  logic mvi_valid = 1'b0;
  logic mvi_ready;
  logic [255:0] mvi_data = '0;
  logic [5:0] mvi_exp = '0;
  logic mvo_valid;
  logic mvo_ready = 1'b0;
  logic [255:0] mvo_data;
  logic [9:0] mvo_addr;
  logic [11:0] mvo_exp;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  qrd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_mode(iss_mode),
    .iss_count(iss_count),
    .iss_base(iss_base),
    .mvi_valid(mvi_valid),
    .mvi_ready(mvi_ready),
    .mvi_data(mvi_data),
    .mvi_exp(mvi_exp),
    .mvo_valid(mvo_valid),
    .mvo_ready(mvo_ready),
    .mvo_data(mvo_data),
    .mvo_addr(mvo_addr),
    .mvo_exp(mvo_exp),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Protocol checks
  logic core_quiet;
  logic axi_quiet;
  int core_window_failures;
  int axi_window_failures;
  int mvo_hold_failures;
  int b_hold_failures;
  int r_hold_failures;
  int axi_order_failures;

  qrd_tb_reset_window u_core_window (
    .clk(clk),
    .rst_n(rst_n),
    .ready({2'b00, iss_ready, mvi_ready}),
    .valid({1'b0, mvo_valid}),
    .quiet(core_quiet),
    .failures(core_window_failures)
  );

  qrd_tb_reset_window u_axi_window (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .ready({1'b0, s_axi_awready, s_axi_wready, s_axi_arready}),
    .valid({s_axi_bvalid, s_axi_rvalid}),
    .quiet(axi_quiet),
    .failures(axi_window_failures)
  );

  qrd_tb_hold_check u_mvo_hold (
    .clk(clk),
    .quiet(core_quiet),
    .valid(mvo_valid),
    .ready(mvo_ready),
    .payload({2'b00, mvo_exp, mvo_addr, mvo_data}),
    .failures(mvo_hold_failures)
  );

  qrd_tb_hold_check u_b_hold (
    .clk(axi_clk),
    .quiet(axi_quiet),
    .valid(s_axi_bvalid),
    .ready(s_axi_bready),
    .payload({278'b0, s_axi_bresp}),
    .failures(b_hold_failures)
  );

  qrd_tb_hold_check u_r_hold (
    .clk(axi_clk),
    .quiet(axi_quiet),
    .valid(s_axi_rvalid),
    .ready(s_axi_rready),
    .payload({246'b0, s_axi_rresp, s_axi_rdata}),
    .failures(r_hold_failures)
  );

  qrd_tb_axi_check u_axi_order (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .quiet(axi_quiet),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rresp(s_axi_rresp),
    .failures(axi_order_failures)
  );

  // Run control
  string test_name = "";
  int unsigned seed = 1;
  int cycle = 0;
  int watchdog_cycles = 20000;
  int errors = 0;
  int error_limit = 10;
  logic started = 1'b0;

  // Case store
  logic [47:0] batch_word [BATCH_MAX];
  logic [263:0] beat_word [BEAT_MAX];
  logic [279:0] expect_word [EXPECT_MAX];
  logic [95:0] size_word [1];

  int case_total = 0;
  int batch_total = 0;
  int beat_total = 0;
  int expect_total = 0;
  string case_name [CASE_MAX];
  int case_first [CASE_MAX] = '{default: 0};
  int case_batches [CASE_MAX] = '{default: 0};

  logic [1:0] batch_mode [BATCH_MAX] = '{default: 2'b00};
  int batch_count [BATCH_MAX] = '{default: 0};
  logic [9:0] batch_base [BATCH_MAX] = '{default: 10'd0};
  logic [31:0] batch_sigma [BATCH_MAX] = '{default: 32'd0};
  int batch_beat_start [BATCH_MAX] = '{default: 0};
  int batch_expect_start [BATCH_MAX] = '{default: 0};
  int batch_case [BATCH_MAX] = '{default: 0};
  logic batch_extreme [BATCH_MAX] = '{default: 1'b0};

  // Jobs: batches in the order they are issued
  int job_total = 0;
  int job_batch [JOB_MAX] = '{default: 0};
  logic [1:0] job_mode [JOB_MAX] = '{default: 2'b00};
  int job_stream [JOB_MAX] = '{default: 0};
  int stream_total = 0;

  // Core port driver state
  int issue_next = 0;
  int beat_job = 0;
  int beat_offset = 0;
  logic issue_pending = 1'b0;
  logic beat_pending = 1'b0;
  logic core_flush = 1'b0;
  logic issue_hold = 1'b0;
  int issue_gap_max = 0;
  int issue_wait = 0;
  int beat_gap_percent = 0;
  int issue_cycle [JOB_MAX] = '{default: 0};
  int beats_done_cycle [JOB_MAX] = '{default: 0};
  int mvi_stall_run = 0;
  int mvi_stall_longest = 0;

  // Output monitor state
  int out_job = 0;
  int out_offset = 0;
  int batches_out = 0;
  int matrices_out = 0;
  int received_cycle [EXPECT_MAX] = '{default: 0};

  // Output ready pattern
  int ready_low_percent = 0;
  int stall_until = 0;
  int long_stall_per_mille = 0;
  int long_stall_max = 0;

  // Configuration as the bench has written it
  logic [31:0] sigma_current = 32'd0;
  logic sigma_hold = 1'b0;
  logic sigma_busy = 1'b0;
  int sigma_request = -1;
  int sigma_write_cycle [JOB_MAX] = '{default: 0};
  logic reserved_expected = 1'b0;
  logic saturation_possible = 1'b0;

  // AXI master state
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  logic axi_abort = 1'b0;
  logic axi_ready_random = 1'b0;
  logic polling = 1'b0;

  // Reset observation
  logic release_watch = 1'b0;
  int release_cycle = 0;
  int iss_ready_rise = -1;
  int mvi_ready_rise = -1;

  // Random streams (xorshift), one for each process so that they stay independent
  int unsigned random_test = 32'h1;
  int unsigned random_core = 32'h2;
  int unsigned random_ready = 32'h3;
  int unsigned random_axi = 32'h4;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // Clock generation, edge-aligned, from absolute times so that the two never drift
  initial begin : clock_generator
    real half;
    int unsigned half_index;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    half = period_ns / 2.0;
    drive_delay = period_ns / 4.0;
    half_index = 0;
    forever begin
      half_index = half_index + 1;
      #(half * half_index - $realtime);
      if (half_index % 2 == 1) begin
        axi_aligned = ((half_index / 2) % 2 == 0);
        axi_clk = axi_aligned;
        clk = 1'b1;
      end else begin
        clk = 1'b0;
      end
    end
  end

  // Reporting
  function automatic int total_failures();
    return errors + core_window_failures + axi_window_failures + mvo_hold_failures
         + b_hold_failures + r_hold_failures + axi_order_failures;
  endfunction

  logic finished = 1'b0;

  task automatic finish_run();
    int failures;
    if (finished) return;
    finished = 1'b1;
    failures = total_failures();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  endtask

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (total_failures() >= error_limit) begin
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && !finished) begin
      finished = 1'b1;
      $display("ERROR cycle %0d: watchdog expired in test %s (out job %0d of %0d, beat %0d)",
               cycle, test_name, out_job, job_total, out_offset);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (total_failures() >= error_limit) begin
      finish_run();
    end
  end

  // Case loading
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic has_extreme(input logic [255:0] data);
    for (int k = 0; k < 16; k++) begin
      if (data[16*k +: 16] == 16'h7FFF || data[16*k +: 16] == 16'h8000) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int beats_of(input int batch);
    return (batch_mode[batch] == MODE_CHOLESKY) ? 2 * batch_count[batch] : 4 * batch_count[batch];
  endfunction

  task automatic load_case(input string name, output int id);
    string stem;
    int batches;
    int beats;
    int expects;
    int beat_sum;
    int expect_sum;
    logic [47:0] word;
    stem = {"tests/cases/", name};
    id = -1;
    foreach (case_name[k]) begin
      if (k < case_total && case_name[k] == name) begin
        id = k;
      end
    end
    if (id >= 0) begin
      return;
    end
    if (!file_exists({stem, ".sizes.hex"}) || !file_exists({stem, ".batches.hex"})
        || !file_exists({stem, ".beats.hex"}) || !file_exists({stem, ".expect.hex"})) begin
      $display("ERROR: case files %s.* are missing", stem);
      errors = errors + 1;
      finish_run();
    end
    $readmemh({stem, ".sizes.hex"}, size_word);
    batches = int'(size_word[0][95:64]);
    beats = int'(size_word[0][63:32]);
    expects = int'(size_word[0][31:0]);
    if (case_total >= CASE_MAX || batches < 1 || batch_total + batches > BATCH_MAX
        || beat_total + beats > BEAT_MAX || expect_total + expects > EXPECT_MAX) begin
      $display("ERROR: case %s (%0d batches, %0d beats, %0d expected) does not fit the bench store",
               name, batches, beats, expects);
      errors = errors + 1;
      finish_run();
    end
    $readmemh({stem, ".batches.hex"}, batch_word, batch_total, batch_total + batches - 1);
    $readmemh({stem, ".beats.hex"}, beat_word, beat_total, beat_total + beats - 1);
    $readmemh({stem, ".expect.hex"}, expect_word, expect_total, expect_total + expects - 1);

    id = case_total;
    case_name[id] = name;
    case_first[id] = batch_total;
    case_batches[id] = batches;
    beat_sum = 0;
    expect_sum = 0;
    for (int b = batch_total; b < batch_total + batches; b++) begin
      word = batch_word[b];
      batch_mode[b] = word[1:0];
      batch_count[b] = (word[9:2] == 8'd0) ? 256 : int'(word[9:2]);
      batch_base[b] = word[19:10];
      batch_sigma[b] = {10'd0, word[41:36], word[35:20]};
      batch_case[b] = id;
      batch_beat_start[b] = beat_total + beat_sum;
      batch_expect_start[b] = expect_total + expect_sum;
      beat_sum = beat_sum + beats_of(b);
      expect_sum = expect_sum + 2 * batch_count[b];
      batch_extreme[b] = 1'b0;
      for (int e = batch_expect_start[b]; e < expect_total + expect_sum && e < EXPECT_MAX; e++) begin
        if (has_extreme(expect_word[e][255:0])) begin
          batch_extreme[b] = 1'b1;
        end
      end
    end
    if (beat_sum != beats || expect_sum != expects) begin
      $display("ERROR: case %s lists %0d beats and %0d expected beats, its batches need %0d and %0d",
               name, beats, expects, beat_sum, expect_sum);
      errors = errors + 1;
      finish_run();
    end
    batch_total = batch_total + batches;
    beat_total = beat_total + beats;
    expect_total = expect_total + expects;
    case_total = case_total + 1;
    $display("[%0d] case %s: %0d batches, %0d input beats, %0d output beats", cycle, name,
             batches, beats, expects);
  endtask

  // Jobs are appended at a falling edge, away from the clocked processes
  task automatic add_job(input int batch, input logic [1:0] mode);
    if (job_total >= JOB_MAX) begin
      error("job list is full");
      return;
    end
    job_batch[job_total] = batch;
    job_mode[job_total] = mode;
    job_stream[job_total] = stream_total;
    stream_total = stream_total + 2 * batch_count[batch];
    if (batch_extreme[batch]) begin
      saturation_possible = 1'b1;
    end
    job_total = job_total + 1;
  endtask

  task automatic add_case(input int id);
    for (int b = case_first[id]; b < case_first[id] + case_batches[id]; b++) begin
      add_job(b, batch_mode[b]);
    end
  endtask

  function automatic int find_batch(input int id, input logic [1:0] mode, input int count);
    for (int b = case_first[id]; b < case_first[id] + case_batches[id]; b++) begin
      if (batch_mode[b] == mode && batch_count[b] == count) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Issue and matrix-view input driver
  always @(posedge clk) begin : core_driver
    int batch;
    logic [263:0] word;
    if (iss_valid && iss_ready) begin
      issue_cycle[issue_next] = cycle;
      if (job_mode[issue_next][1]) begin
        reserved_expected = 1'b1;
      end
      issue_next = issue_next + 1;
      issue_pending = 1'b0;
    end
    if (mvi_valid && mvi_ready) begin
      beat_offset = beat_offset + 1;
      if (beat_offset == beats_of(job_batch[beat_job])) begin
        beats_done_cycle[beat_job] = cycle;
        beat_job = beat_job + 1;
        beat_offset = 0;
      end
      beat_pending = 1'b0;
    end
    if (mvi_valid && !mvi_ready) begin
      mvi_stall_run = mvi_stall_run + 1;
      if (mvi_stall_run > mvi_stall_longest) begin
        mvi_stall_longest = mvi_stall_run;
      end
    end else begin
      mvi_stall_run = 0;
    end

    if (core_flush) begin
      issue_pending = 1'b0;
      beat_pending = 1'b0;
      issue_wait = 0;
    end else begin
      if (!issue_pending && !issue_hold && issue_next < job_total) begin
        batch = job_batch[issue_next];
        // Cholesky ignores SIGMA, so its batches go out without a write
        if (job_mode[issue_next] != MODE_CHOLESKY && sigma_current != batch_sigma[batch]) begin
          sigma_request = issue_next;
        end else if (issue_wait > 0) begin
          issue_wait = issue_wait - 1;
        end else begin
          issue_pending = 1'b1;
          iss_mode <= job_mode[issue_next];
          iss_count <= batch_count[batch][7:0];
          iss_base <= batch_base[batch];
          issue_wait = pick(random_core, 0, issue_gap_max);
        end
      end
      if (!beat_pending && beat_job < issue_next) begin
        if (beat_gap_percent == 0 || pick(random_core, 0, 99) >= beat_gap_percent) begin
          beat_pending = 1'b1;
          word = beat_word[batch_beat_start[job_batch[beat_job]] + beat_offset];
          mvi_data <= word[255:0];
          mvi_exp <= word[261:256];
        end
      end
    end
    iss_valid <= issue_pending;
    mvi_valid <= beat_pending;
  end

  // Matrix-view output ready
  always @(posedge clk) begin : ready_driver
    if (!started) begin
      mvo_ready <= 1'b0;
    end else begin
      if (long_stall_per_mille > 0 && cycle >= stall_until
          && pick(random_ready, 0, 999) < long_stall_per_mille) begin
        stall_until = cycle + pick(random_ready, 16, long_stall_max);
      end
      if (cycle < stall_until) begin
        mvo_ready <= 1'b0;
      end else if (ready_low_percent > 0) begin
        mvo_ready <= (pick(random_ready, 0, 99) >= ready_low_percent);
      end else begin
        mvo_ready <= 1'b1;
      end
    end
  end

  // Output monitor: every beat against the expected stream, in order
  task automatic report_mismatch(input logic [279:0] expected);
    int batch;
    int matrix;
    batch = job_batch[out_job];
    matrix = out_offset / 2;
    for (int lane = 0; lane < 4; lane++) begin
      if (mvo_data[64*lane +: 64] != expected[64*lane +: 64]) begin
        $display("ERROR cycle %0d: job %0d (%s batch %0d, mode %0d, count %0d) matrix %0d beat %0d lane %0d: expected %016h got %016h",
                 cycle, out_job, case_name[batch_case[batch]], batch - case_first[batch_case[batch]],
                 job_mode[out_job], batch_count[batch], matrix, out_offset % 2, lane,
                 expected[64*lane +: 64], mvo_data[64*lane +: 64]);
      end
    end
    if (mvo_addr != expected[265:256]) begin
      $display("ERROR cycle %0d: job %0d matrix %0d beat %0d: mvo_addr expected %03h got %03h",
               cycle, out_job, matrix, out_offset % 2, expected[265:256], mvo_addr);
    end
    if (mvo_exp != expected[277:266]) begin
      $display("ERROR cycle %0d: job %0d matrix %0d beat %0d: mvo_exp expected %03h got %03h",
               cycle, out_job, matrix, out_offset % 2, expected[277:266], mvo_exp);
    end
    errors = errors + 1;
  endtask

  always @(posedge clk) begin : output_monitor
    int batch;
    int position;
    logic [279:0] expected;
    if (started && mvo_valid && mvo_ready) begin
      if (out_job >= job_total) begin
        error($sformatf("output beat with nothing left to expect (addr %03h)", mvo_addr));
      end else begin
        batch = job_batch[out_job];
        expected = expect_word[batch_expect_start[batch] + out_offset];
        if ({mvo_exp, mvo_addr, mvo_data} != expected[277:0]) begin
          report_mismatch(expected);
        end
        position = job_stream[out_job] + out_offset;
        if (position < EXPECT_MAX) begin
          received_cycle[position] = cycle;
        end
        out_offset = out_offset + 1;
        if (out_offset == 2 * batch_count[batch]) begin
          out_job = out_job + 1;
          out_offset = 0;
          batches_out = batches_out + 1;
          matrices_out = matrices_out + batch_count[batch];
        end
      end
    end
  end

  // First readiness after a core reset
  always @(posedge clk) begin : release_observer
    if (release_watch) begin
      if (iss_ready_rise < 0 && iss_ready) begin
        iss_ready_rise = cycle;
      end
      if (mvi_ready_rise < 0 && mvi_ready) begin
        mvi_ready_rise = cycle;
      end
    end
  end

  // AXI4-Lite master. Processes that are not clocked blocks sample at the edge and
  // drive a quarter period later: Verilator would otherwise let the design see a
  // value assigned at the same edge.
  task automatic drive_point();
    #(drive_delay);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, input int lag,
                           output logic [1:0] response, output logic done);
    int edges;
    logic address_on;
    logic data_on;
    logic address_done;
    logic data_done;
    logic address_accepted;
    logic data_accepted;
    done = 1'b0;
    response = 2'b11;
    while (write_busy) @(posedge axi_clk);
    write_busy = 1'b1;
    @(posedge axi_clk);
    drive_point();
    address_on = (order != 2);
    data_on = (order != 1);
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = address_on;
    s_axi_wvalid = data_on;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      edges = edges + 1;
      if (axi_abort) break;
      address_accepted = s_axi_awvalid && s_axi_awready;
      data_accepted = s_axi_wvalid && s_axi_wready;
      if (edges > AXI_TIMEOUT) begin
        error($sformatf("AXI write to %03h not accepted", address));
        break;
      end
      drive_point();
      if (address_accepted) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_accepted) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!address_on && edges >= lag) begin
        address_on = 1'b1;
        s_axi_awvalid = 1'b1;
      end
      if (!data_on && edges >= lag) begin
        data_on = 1'b1;
        s_axi_wvalid = 1'b1;
      end
    end
    if (address_done && data_done) begin
      edges = 0;
      forever begin
        s_axi_bready = axi_ready_random ? (pick(random_axi, 0, 99) < 60) : 1'b1;
        @(posedge axi_clk);
        edges = edges + 1;
        if (axi_abort) break;
        if (s_axi_bvalid && s_axi_bready) begin
          response = s_axi_bresp;
          done = 1'b1;
          break;
        end
        if (edges > AXI_TIMEOUT) begin
          error($sformatf("AXI write to %03h got no response", address));
          break;
        end
        drive_point();
      end
    end
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output logic done);
    int edges;
    logic address_done;
    done = 1'b0;
    data = '0;
    response = 2'b11;
    while (read_busy) @(posedge axi_clk);
    read_busy = 1'b1;
    @(posedge axi_clk);
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    edges = 0;
    while (!address_done) begin
      @(posedge axi_clk);
      edges = edges + 1;
      if (axi_abort) break;
      address_done = s_axi_arvalid && s_axi_arready;
      if (edges > AXI_TIMEOUT) begin
        error($sformatf("AXI read of %03h not accepted", address));
        break;
      end
      drive_point();
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    if (address_done) begin
      edges = 0;
      forever begin
        s_axi_rready = axi_ready_random ? (pick(random_axi, 0, 99) < 60) : 1'b1;
        @(posedge axi_clk);
        edges = edges + 1;
        if (axi_abort) break;
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          done = 1'b1;
          break;
        end
        if (edges > AXI_TIMEOUT) begin
          error($sformatf("AXI read of %03h got no response", address));
          break;
        end
        drive_point();
      end
    end
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected_response,
                              input int order = 0, input int lag = 0);
    logic [1:0] response;
    logic done;
    axi_write(address, data, strobe, order, lag, response, done);
    if (done && response != expected_response) begin
      error($sformatf("AXI write %08h strobe %b to %03h: response %b, expected %b",
                      data, strobe, address, response, expected_response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    logic done;
    axi_read(address, data, response, done);
    if (done && (data != expected || response != expected_response)) begin
      error($sformatf("AXI read of %03h: %08h response %b, expected %08h response %b",
                      address, data, response, expected, expected_response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic done;
    axi_read(address, data, response, done);
    if (done && response != RESP_OKAY) begin
      error($sformatf("AXI read of %03h: response %b", address, response));
    end
  endtask

  // Read and write of one register presented in the same cycle
  task automatic read_write_same_cycle(input logic [11:0] address, input logic [31:0] data,
                                       output logic [31:0] read_data, output int read_edge,
                                       output int write_edge, output int response_edge);
    int edges;
    logic address_done;
    logic data_done;
    logic read_done;
    logic write_done;
    logic returned;
    logic address_accepted;
    logic data_accepted;
    logic read_accepted;
    while (write_busy || read_busy) @(posedge axi_clk);
    write_busy = 1'b1;
    read_busy = 1'b1;
    @(posedge axi_clk);
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    returned = 1'b0;
    read_edge = -1;
    write_edge = -1;
    response_edge = -1;
    read_data = '0;
    edges = 0;
    while (!(write_done && returned)) begin
      s_axi_bready = address_done && data_done && !write_done && pick(random_axi, 0, 1) == 1;
      s_axi_rready = read_done && !returned && pick(random_axi, 0, 1) == 1;
      @(posedge axi_clk);
      edges = edges + 1;
      address_accepted = s_axi_awvalid && s_axi_awready;
      data_accepted = s_axi_wvalid && s_axi_wready;
      read_accepted = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && s_axi_bready) begin
        write_done = 1'b1;
        response_edge = edges;
        if (s_axi_bresp != RESP_OKAY) begin
          error($sformatf("same-cycle write to %03h: response %b", address, s_axi_bresp));
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        returned = 1'b1;
        read_data = s_axi_rdata;
        if (s_axi_rresp != RESP_OKAY) begin
          error($sformatf("same-cycle read of %03h: response %b", address, s_axi_rresp));
        end
      end
      if (edges > AXI_TIMEOUT) begin
        error("same-cycle read and write did not complete");
        break;
      end
      drive_point();
      if (address_accepted) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_accepted) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done && write_edge < 0) begin
        write_edge = edges;
      end
      if (read_accepted) begin
        read_done = 1'b1;
        read_edge = edges;
        s_axi_arvalid = 1'b0;
      end
    end
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // A second write offered while the first waits for its B handshake, and a second
  // read while the first waits for R; neither may be taken before that handshake
  task automatic one_at_a_time(input logic [31:0] first_value, input logic [31:0] second_value);
    int edges;
    int held;
    int first_response;
    int second_address;
    int second_data;
    int second_response;
    int first_return;
    int second_read;
    int second_return;
    logic offered;
    logic address_taken;
    logic data_taken;
    logic address_accepted;
    logic data_accepted;
    logic response_accepted;
    logic response_waiting;
    logic read_accepted;
    logic return_accepted;
    logic return_waiting;
    logic [1:0] response;
    logic [31:0] data;
    while (write_busy || read_busy) @(posedge axi_clk);
    write_busy = 1'b1;
    read_busy = 1'b1;

    // writes
    @(posedge axi_clk);
    drive_point();
    s_axi_awaddr = ADDR_SIGMA;
    s_axi_wdata = first_value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    edges = 0;
    held = 0;
    offered = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    first_response = -1;
    second_address = -1;
    second_data = -1;
    second_response = -1;
    while (second_response < 0 && edges < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      edges = edges + 1;
      address_accepted = s_axi_awvalid && s_axi_awready;
      data_accepted = s_axi_wvalid && s_axi_wready;
      response_accepted = s_axi_bvalid && s_axi_bready;
      response_waiting = s_axi_bvalid && !s_axi_bready;
      response = s_axi_bresp;
      drive_point();
      if (!offered) begin
        if (address_accepted) begin
          address_taken = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (data_accepted) begin
          data_taken = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (address_taken && data_taken) begin
          offered = 1'b1;
          s_axi_wdata = second_value;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end
      end else begin
        if (address_accepted) begin
          second_address = edges;
          s_axi_awvalid = 1'b0;
        end
        if (data_accepted) begin
          second_data = edges;
          s_axi_wvalid = 1'b0;
        end
      end
      if (response_accepted) begin
        if (response != RESP_OKAY) error($sformatf("SIGMA write response %b", response));
        if (first_response < 0) first_response = edges;
        else second_response = edges;
      end
      if (response_waiting) held = held + 1;
      if (first_response < 0) s_axi_bready = (held >= 6);
      else s_axi_bready = (second_address >= 0 && second_data >= 0 && second_response < 0);
    end
    note($sformatf("second write: first B at edge %0d, second AW at %0d, W at %0d", first_response,
                   second_address, second_data));
    if (second_response < 0) begin
      error("second write did not complete");
    end else if (second_address < first_response || second_data < first_response) begin
      error("second write taken before the B handshake of the first");
    end

    // reads
    drive_point();
    s_axi_bready = 1'b0;
    s_axi_araddr = ADDR_SIGMA;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    edges = 0;
    held = 0;
    offered = 1'b0;
    first_return = -1;
    second_read = -1;
    second_return = -1;
    while (second_return < 0 && edges < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      edges = edges + 1;
      read_accepted = s_axi_arvalid && s_axi_arready;
      return_accepted = s_axi_rvalid && s_axi_rready;
      return_waiting = s_axi_rvalid && !s_axi_rready;
      data = s_axi_rdata;
      response = s_axi_rresp;
      drive_point();
      if (read_accepted && !offered) begin
        offered = 1'b1;
        s_axi_araddr = ADDR_ID;
      end else if (read_accepted) begin
        second_read = edges;
        s_axi_arvalid = 1'b0;
      end
      if (return_accepted && first_return < 0) begin
        first_return = edges;
        if (data != second_value || response != RESP_OKAY) begin
          error($sformatf("first read returned %08h response %b, expected SIGMA %08h", data,
                          response, second_value));
        end
      end else if (return_accepted) begin
        second_return = edges;
        if (data != ID_VALUE || response != RESP_OKAY) begin
          error($sformatf("second read returned %08h response %b, expected ID", data, response));
        end
      end
      if (return_waiting) held = held + 1;
      if (first_return < 0) s_axi_rready = (held >= 6);
      else s_axi_rready = (second_read >= 0 && second_return < 0);
    end
    note($sformatf("second read: first R at edge %0d, second AR at %0d", first_return, second_read));
    if (second_return < 0) begin
      error("second read did not complete");
    end else if (second_read < first_return) begin
      error("second read address taken before the R handshake of the first");
    end
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // SIGMA writer: the value for the next batch, written only once its predecessor is issued
  initial begin : sigma_writer
    int job;
    logic [31:0] value;
    logic [1:0] response;
    logic done;
    forever begin
      @(posedge axi_clk);
      if (sigma_request >= 0 && !sigma_hold && !axi_abort) begin
        sigma_busy = 1'b1;
        job = sigma_request;
        value = batch_sigma[job_batch[job]];
        axi_write(ADDR_SIGMA, value, 4'hF, 0, 0, response, done);
        if (done) begin
          if (response != RESP_OKAY) begin
            error($sformatf("SIGMA write for job %0d: response %b", job, response));
          end
          sigma_current = value;
          sigma_write_cycle[job] = cycle;
        end
        sigma_request = -1;
        sigma_busy = 1'b0;
      end
    end
  end

  // Background register reads; only values that never change are checked
  initial begin : axi_poller
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    logic done;
    forever begin
      @(posedge axi_clk);
      if (polling && !axi_abort) begin
        case (pick(random_axi, 0, 5))
          0: address = ADDR_ID;
          1: address = ADDR_SIGMA;
          2: address = ADDR_STATUS;
          3: address = ADDR_BATCHES;
          4: address = ADDR_MATRICES;
          default: address = 12'h100;
        endcase
        axi_read(address, data, response, done);
        if (done && address == ADDR_ID && (data != ID_VALUE || response != RESP_OKAY)) begin
          error($sformatf("ID read %08h response %b", data, response));
        end
        if (done && address == 12'h100 && (data != 32'd0 || response != RESP_SLVERR)) begin
          error($sformatf("unmapped read %08h response %b", data, response));
        end
        if (done && address != 12'h100 && response != RESP_OKAY) begin
          error($sformatf("read of %03h: response %b", address, response));
        end
      end
    end
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs();
    while (out_job < job_total) @(posedge clk);
    wait_cycles(64);
  endtask

  task automatic wait_clock_phase(input int phase);
    do begin
      @(posedge clk);
    end while (axi_aligned != (phase == 0));
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads = reads + 1;
    end while (status[STATUS_BUSY] && reads < 64);
    if (status[STATUS_BUSY]) begin
      error("STATUS busy stays set after the last output beat");
    end
  endtask

  task automatic check_counters();
    wait_status_idle();
    read_expect(ADDR_BATCHES, 32'(batches_out), RESP_OKAY);
    read_expect(ADDR_MATRICES, 32'(matrices_out), RESP_OKAY);
  endtask

  task automatic check_sticky();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_RESERVED] != reserved_expected) begin
      error($sformatf("STATUS reserved-mode bit %b, expected %b", status[STATUS_RESERVED],
                      reserved_expected));
    end
    if (!saturation_possible && status[STATUS_SATURATED]) begin
      error("STATUS saturation bit set although no expected output entry is at full scale");
    end
    if (status[31:3] != 29'd0) begin
      error($sformatf("STATUS reserved bits set: %08h", status));
    end
  endtask

  task automatic final_checks();
    wait_outputs();
    check_counters();
    check_sticky();
  endtask

  // Resets
  task automatic prepare_reset(input logic axi_alone);
    int waited;
    issue_hold = 1'b1;
    sigma_hold = 1'b1;
    waited = 0;
    while ((sigma_busy || (axi_alone && iss_valid)) && waited < 20000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (sigma_busy || (axi_alone && iss_valid)) begin
      error("issue port never went idle before the reset");
    end
  endtask

  // Restart jobs are queued by the caller and take the place of everything lost
  int restart_batch [$];
  logic [1:0] restart_mode [$];

  task automatic first_access_after_release();
    int edges;
    int ready_edge;
    int accept_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic returned;
    edges = 0;
    ready_edge = -1;
    accept_edge = -1;
    returned = 1'b0;
    data = '0;
    response = 2'b11;
    while (!returned && edges < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      edges = edges + 1;
      if (ready_edge < 0 && s_axi_arready) begin
        ready_edge = edges;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        accept_edge = edges;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        returned = 1'b1;
      end
      drive_point();
      if (accept_edge == edges) begin
        s_axi_arvalid = 1'b0;
      end
    end
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!returned) begin
      error("read of SIGMA in the first cycle after the AXI reset got no response");
    end else begin
      note($sformatf("AXI release: arready at edge %0d, read accepted at edge %0d", ready_edge,
                     accept_edge));
      if (accept_edge != ready_edge) begin
        error("first AXI read was not accepted in the first cycle ARREADY was high");
      end
      if (data != 32'd0 || response != RESP_OKAY) begin
        error($sformatf("SIGMA after the AXI reset reads %08h response %b, expected 0 OKAY", data,
                        response));
      end
    end
  endtask

  task automatic apply_reset(input logic core, input logic axi, input int length, input int phase);
    int start;
    int first_job;
    wait_clock_phase(phase);
    drive_point();
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_abort = 1'b1;
    end
    start = cycle;
    note($sformatf("reset: core %0d axi %0d for %0d clk cycles, axi phase %0d", core, axi,
                   length, phase));
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (core) begin
      core_flush = 1'b1;
      sigma_request = -1;
      issue_next = job_total;
      beat_job = job_total;
      beat_offset = 0;
      out_job = job_total;
      out_offset = 0;
      batches_out = 0;
      matrices_out = 0;
    end
    @(negedge clk);
    if (core) begin
      first_job = job_total;
      while (restart_batch.size() > 0) begin
        add_job(restart_batch.pop_front(), restart_mode.pop_front());
      end
      core_flush = 1'b0;
      issue_hold = 1'b0;
      if (!axi) begin
        sigma_hold = 1'b0;
      end
    end
    if (axi) begin
      sigma_current = 32'd0;
      reserved_expected = 1'b0;
      while (write_busy || read_busy) @(negedge clk);
      write_busy = 1'b1;
      read_busy = 1'b1;
      axi_abort = 1'b0;
    end
    repeat (length - 5) @(posedge clk);
    drive_point();
    if (cycle != start + length) begin
      error($sformatf("reset held for %0d cycles instead of %0d", cycle - start, length));
    end
    if (core) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      iss_ready_rise = -1;
      mvi_ready_rise = -1;
      release_watch = 1'b1;
    end
    if (axi) begin
      axi_rst_n = 1'b1;
      s_axi_araddr = ADDR_SIGMA;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      first_access_after_release();
      write_busy = 1'b0;
      read_busy = 1'b0;
      sigma_hold = 1'b0;
      issue_hold = 1'b0;
    end
    if (core) begin
      while (issue_next <= first_job && first_job < job_total && cycle < start + 2000) begin
        @(posedge clk);
      end
      wait_cycles(2);
      release_watch = 1'b0;
      if (first_job < job_total) begin
        note($sformatf("core release at %0d: iss_ready rose at %0d, issue accepted at %0d, mvi_ready rose at %0d",
                       release_cycle, iss_ready_rise, issue_cycle[first_job], mvi_ready_rise));
      end
    end
  endtask

  // Tests
  task automatic test_random_case(input string name);
    int id;
    load_case(name, id);
    @(negedge clk);
    beat_gap_percent = 15;
    issue_gap_max = 24;
    ready_low_percent = 10;
    add_case(id);
    final_checks();
  endtask

  task automatic test_short_groups();
    int qr;
    int cholesky;
    int largest_id;
    int batch;
    int counts [3];
    load_case("qr_random", qr);
    load_case("chol_random", cholesky);
    load_case("largest", largest_id);
    counts = '{1, D - 1, D + 1};
    @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      batch = find_batch(qr, MODE_QR, counts[k]);
      if (batch < 0) error($sformatf("qr_random has no batch of %0d matrices", counts[k]));
      else add_job(batch, MODE_QR);
      batch = find_batch(cholesky, MODE_CHOLESKY, counts[k]);
      if (batch < 0) error($sformatf("chol_random has no batch of %0d matrices", counts[k]));
      else add_job(batch, MODE_CHOLESKY);
    end
    batch = find_batch(largest_id, MODE_CHOLESKY, 256);
    if (batch < 0) error("largest has no Cholesky batch of 256 matrices");
    else add_job(batch, MODE_CHOLESKY);

    // More one-matrix and odd groups than the input ring has slots, so a slot
    // lost on the release of an odd group ends in a stall
    for (int k = 0; k < 80; k++) begin
      batch = find_batch((k % 2 == 0) ? qr : cholesky, (k % 2 == 0) ? MODE_QR : MODE_CHOLESKY,
                         (k % 4 < 2) ? 1 : 5);
      if (batch < 0) error("qr_random or chol_random has no batch of 1 or 5 matrices");
      else add_job(batch, batch_mode[batch]);
    end
    final_checks();
  endtask

  task automatic test_mixed_modes();
    int id;
    logic followed;
    load_case("mixed_modes", id);
    followed = 1'b0;
    for (int b = case_first[id]; b + 1 < case_first[id] + case_batches[id]; b++) begin
      if (batch_mode[b] == MODE_QR && batch_mode[b + 1] == MODE_CHOLESKY) followed = 1'b1;
    end
    if (!followed) error("mixed_modes has no QR batch directly followed by a Cholesky batch");
    @(negedge clk);
    add_case(id);
    final_checks();
  endtask

  // The 256-matrix batch is larger than every buffer of the design, so the stall
  // must reach the input port whatever the depth of the issue queue
  task automatic test_backpressure();
    int mixed;
    int largest_id;
    int batch;
    load_case("mixed_modes", mixed);
    load_case("largest", largest_id);
    batch = find_batch(largest_id, MODE_QR, 256);
    if (batch < 0) begin
      error("largest has no QR batch of 256 matrices");
      finish_run();
    end
    @(negedge clk);
    stall_until = cycle + 2500;
    add_case(mixed);
    add_job(batch, MODE_QR);
    add_case(mixed);
    wait_cycles(2500);
    note($sformatf("after the first stall: input refused for %0d cycles in a row at most, %0d output beats",
                   mvi_stall_longest, job_stream[out_job] + out_offset));
    if (mvi_stall_longest < 100) begin
      error($sformatf("mvi_ready did not fall under back-pressure (longest refusal %0d cycles)",
                      mvi_stall_longest));
    end
    ready_low_percent = 40;
    long_stall_per_mille = 4;
    long_stall_max = 400;
    final_checks();
    note($sformatf("longest input refusal %0d cycles", mvi_stall_longest));
  endtask

  task automatic test_axi();
    int update;
    int qr;
    int single;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int read_edge;
    int write_edge;
    int response_edge;
    int first;

    load_case("sigma_update", update);
    load_case("qr_random", qr);
    axi_ready_random = 1'b1;

    // reset values
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'd0, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'd0, RESP_OKAY);
    read_expect(ADDR_ERROR_CLEAR, 32'd0, RESP_OKAY);
    read_expect(ADDR_BATCHES, 32'd0, RESP_OKAY);
    read_expect(ADDR_MATRICES, 32'd0, RESP_OKAY);

    // unmapped reads
    read_expect(12'h018, 32'd0, RESP_SLVERR);
    read_expect(12'h01C, 32'd0, RESP_SLVERR);
    read_expect(12'h040, 32'd0, RESP_SLVERR);
    read_expect(12'h104, 32'd0, RESP_SLVERR);
    read_expect(12'h404, 32'd0, RESP_SLVERR);
    read_expect(12'h800, 32'd0, RESP_SLVERR);
    read_expect(12'hFFC, 32'd0, RESP_SLVERR);

    // SIGMA fields and byte strobes
    write_expect(ADDR_SIGMA, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h003F_FFFF, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h0000_0000, 4'hF, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0000_0000, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'hA5A5_A5A5, 4'b0001, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0000_00A5, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h5A5A_5A5A, 4'b0010, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0000_5AA5, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'hFFC3_FFFF, 4'b0100, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0003_5AA5, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'hFFFF_FFFF, 4'b1000, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0003_5AA5, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0003_5AA5, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h1234_5678, 4'b0110, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0034_56A5, RESP_OKAY);

    // address and data in either order
    write_expect(ADDR_SIGMA, 32'h0001_1111, 4'hF, RESP_OKAY, 1, 3);
    read_expect(ADDR_SIGMA, 32'h0001_1111, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h0002_2222, 4'hF, RESP_OKAY, 2, 3);
    read_expect(ADDR_SIGMA, 32'h0002_2222, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h0003_3333, 4'hF, RESP_OKAY, 1, 1);
    read_expect(ADDR_SIGMA, 32'h0003_3333, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h0004_4444, 4'hF, RESP_OKAY, 2, 1);
    read_expect(ADDR_SIGMA, 32'h0004_4444, RESP_OKAY);
    write_expect(ADDR_SIGMA, 32'h0005_5555, 4'hF, RESP_OKAY, 0, 0);
    read_expect(ADDR_SIGMA, 32'h0005_5555, RESP_OKAY);

    // read-only and write-only registers
    write_expect(ADDR_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_BATCHES, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_MATRICES, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_ERROR_CLEAR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'd0, RESP_OKAY);
    read_expect(ADDR_BATCHES, 32'd0, RESP_OKAY);
    read_expect(ADDR_MATRICES, 32'd0, RESP_OKAY);
    read_expect(ADDR_ERROR_CLEAR, 32'd0, RESP_OKAY);
    read_expect(ADDR_SIGMA, 32'h0005_5555, RESP_OKAY);

    // unmapped writes change nothing
    write_expect(12'h404, 32'h0000_0777, 4'hF, RESP_SLVERR);
    write_expect(12'h018, 32'h0000_0888, 4'hF, RESP_SLVERR);
    write_expect(12'hFFC, 32'h0000_0999, 4'hF, RESP_SLVERR);
    write_expect(12'h804, 32'h0000_0AAA, 4'hF, RESP_SLVERR);
    read_expect(ADDR_SIGMA, 32'h0005_5555, RESP_OKAY);

    // address bits 1 and 0 are ignored
    read_expect(12'h005, 32'h0005_5555, RESP_OKAY);
    read_expect(12'h006, 32'h0005_5555, RESP_OKAY);
    read_expect(12'h003, ID_VALUE, RESP_OKAY);
    read_expect(12'h01B, 32'd0, RESP_SLVERR);
    write_expect(12'h007, 32'h0000_0ABC, 4'hF, RESP_OKAY);
    write_expect(12'h00A, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_expect(12'h019, 32'h0000_0DEF, 4'hF, RESP_SLVERR);
    read_expect(ADDR_SIGMA, 32'h0000_0ABC, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'd0, RESP_OKAY);

    // one write and one read at a time
    one_at_a_time(32'h0000_1357, 32'h0000_2468);
    read_expect(ADDR_SIGMA, 32'h0000_2468, RESP_OKAY);

    // read and write of SIGMA in the same cycle
    previous = 32'h0000_2468;
    for (int k = 0; k < 4; k++) begin
      value = (32'h0001_2345 * (k + 3)) & SIGMA_MASK;
      read_write_same_cycle(ADDR_SIGMA, value, data, read_edge, write_edge, response_edge);
      note($sformatf("same cycle: read accepted at %0d, write at %0d, response at %0d, read %08h",
                     read_edge, write_edge, response_edge, data));
      if (read_edge <= write_edge && data != previous) begin
        error($sformatf("read in the cycle of a write returned %08h, expected the old %08h", data,
                        previous));
      end
      if (read_edge > response_edge && data != value) begin
        error($sformatf("read after the write response returned %08h, expected %08h", data, value));
      end
      read_expect(ADDR_SIGMA, value, RESP_OKAY);
      previous = value;
    end
    sigma_current = previous;

    // SIGMA written while the first batch streams applies to the second batch only
    @(negedge clk);
    first = job_total;
    add_case(update);
    while (issue_next <= first) @(posedge clk);
    read_register(ADDR_STATUS, data);
    if (!data[STATUS_BUSY]) error("STATUS busy is clear while a batch runs");
    while (issue_next <= first + 1 || beat_job <= first) @(posedge clk);
    note($sformatf("sigma_update: second SIGMA written at %0d, first batch input done at %0d",
                   sigma_write_cycle[first + 1], beats_done_cycle[first]));
    if (sigma_write_cycle[first + 1] >= beats_done_cycle[first]) begin
      error("second SIGMA write did not fall within the first batch");
    end
    wait_outputs();

    // reserved modes run as QR and set the sticky bit
    single = find_batch(qr, MODE_QR, 1);
    if (single < 0) begin
      error("qr_random has no batch of one matrix");
      finish_run();
    end
    @(negedge clk);
    add_job(single, 2'b10);
    add_job(single, 2'b11);
    wait_outputs();
    wait_status_idle();
    read_register(ADDR_STATUS, data);
    if (!data[STATUS_RESERVED]) error("STATUS reserved-mode bit not set by modes 2 and 3");
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0000, 4'hF, RESP_OKAY);
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0002, 4'h0, RESP_OKAY);
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0004, 4'hF, RESP_OKAY);
    read_register(ADDR_STATUS, data);
    if (!data[STATUS_RESERVED]) error("ERROR_CLEAR cleared the reserved-mode bit without bit 1");
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0002, 4'hF, RESP_OKAY);
    reserved_expected = 1'b0;
    check_sticky();

    // counters and their read-only behaviour
    check_counters();
    write_expect(ADDR_BATCHES, 32'h0000_0000, 4'hF, RESP_OKAY);
    write_expect(ADDR_MATRICES, 32'h0000_0000, 4'hF, RESP_OKAY);
    check_counters();
    final_checks();
  endtask

  task automatic test_special();
    int id;
    int leading;
    int single;
    logic [31:0] status;
    load_case("special", id);
    load_case("small_leading", leading);
    @(negedge clk);
    add_case(id);
    add_case(leading);
    final_checks();
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_SATURATED]) error("STATUS saturation bit not set by the special case");
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0002, 4'hF, RESP_OKAY);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_SATURATED]) error("clearing bit 1 cleared the saturation bit");
    write_expect(ADDR_ERROR_CLEAR, 32'h0000_0004, 4'hF, RESP_OKAY);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_SATURATED]) error("ERROR_CLEAR bit 2 did not clear the saturation bit");

    // One saturated word is a one-cycle event in the core domain, and the sticky bit
    // must catch it whichever axi_clk phase it falls on. The first issue waits for
    // a SIGMA write, so only the later ones start at a chosen phase.
    load_case("single_saturation", single);
    for (int k = 0; k < 4; k++) begin
      wait_clock_phase(k % 2);
      @(negedge clk);
      add_case(single);
      wait_outputs();
      wait_status_idle();
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_SATURATED]) begin
        error($sformatf("STATUS saturation bit not set by one saturated word (issue %0d, axi phase %0d)",
                        k, k % 2));
      end
      write_expect(ADDR_ERROR_CLEAR, 32'h0000_0004, 4'hF, RESP_OKAY);
      read_register(ADDR_STATUS, status);
      if (status[STATUS_SATURATED]) error("ERROR_CLEAR bit 2 did not clear the saturation bit");
    end
  endtask

  // Restart from a batch whose SIGMA is already in place, so the issue needs no write
  function automatic int restart_choice(input int id);
    for (int j = issue_next; j >= 0; j--) begin
      if (j < job_total && sigma_current == batch_sigma[job_batch[j]]) begin
        return job_batch[j];
      end
    end
    return case_first[id];
  endfunction

  task automatic test_reset_core();
    int id;
    int batch;
    int delay;
    int length;
    logic [31:0] data;
    load_case("qr_random", id);
    @(negedge clk);
    beat_gap_percent = 10;
    ready_low_percent = 20;
    polling = 1'b1;
    add_job(case_first[id], 2'b10);
    for (int b = case_first[id] + 1; b < case_first[id] + case_batches[id]; b++) add_job(b, batch_mode[b]);
    delay = pick(random_test, 150, 700);
    length = pick(random_test, 24, 40);
    wait_cycles(delay);
    polling = 1'b0;
    prepare_reset(1'b0);

    // registers read while the core domain is still in reset
    fork
      begin
        logic [31:0] status;
        while (rst_n) @(posedge clk);
        wait_cycles(6);
        read_register(ADDR_STATUS, status);
        if (status[STATUS_BUSY] || !status[STATUS_RESERVED]) begin
          error($sformatf("STATUS %08h during the core reset, expected busy 0 and bit 1 set", status));
        end
        read_expect(ADDR_BATCHES, 32'd0, RESP_OKAY);
        if (rst_n) error("registers were not read within the core reset");
      end
    join_none

    batch = restart_choice(id);
    restart_batch.push_back(batch);
    restart_mode.push_back(batch_mode[batch]);
    if (batch + 1 < case_first[id] + case_batches[id]) begin
      restart_batch.push_back(batch + 1);
      restart_mode.push_back(batch_mode[batch + 1]);
    end
    note($sformatf("core reset in job %0d, restart from batch %0d", issue_next, batch - case_first[id]));
    apply_reset(1'b1, 1'b0, length, pick(random_test, 0, 1));
    read_expect(ADDR_SIGMA, sigma_current, RESP_OKAY);
    read_expect(ADDR_BATCHES, 32'd0, RESP_OKAY);
    read_expect(ADDR_MATRICES, 32'd0, RESP_OKAY);
    read_register(ADDR_STATUS, data);
    if (!data[STATUS_RESERVED]) error("STATUS reserved-mode bit lost in the core reset");
    final_checks();
  endtask

  // A write of SIGMA and a read of ID, answered but not taken, so that a B and an R
  // wait when the AXI reset falls
  task automatic leave_responses_waiting();
    int edges;
    logic address_accepted;
    logic data_accepted;
    logic read_accepted;
    while (write_busy || read_busy) @(posedge axi_clk);
    write_busy = 1'b1;
    read_busy = 1'b1;
    @(posedge axi_clk);
    drive_point();
    s_axi_awaddr = ADDR_SIGMA;
    s_axi_wdata = 32'h0001_2345;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    edges = 0;
    while (!(s_axi_bvalid && s_axi_rvalid) && edges < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      edges = edges + 1;
      address_accepted = s_axi_awvalid && s_axi_awready;
      data_accepted = s_axi_wvalid && s_axi_wready;
      read_accepted = s_axi_arvalid && s_axi_arready;
      drive_point();
      if (address_accepted) s_axi_awvalid = 1'b0;
      if (data_accepted) s_axi_wvalid = 1'b0;
      if (read_accepted) s_axi_arvalid = 1'b0;
    end
    if (!(s_axi_bvalid && s_axi_rvalid)) begin
      error("the write of SIGMA and the read of ID were not both answered before the AXI reset");
    end
    note($sformatf("B and R waiting after %0d axi_clk edges", edges));

    // Nothing else drives the port until the reset, which takes both flags again
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // Both valids low at every edge from the fall of axi_rst_n until ARREADY rises after
  // the release
  task automatic watch_valids_in_reset();
    int low_edges;
    int open_edges;
    low_edges = 0;
    open_edges = 0;
    @(negedge axi_rst_n);
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        low_edges = low_edges + 1;
      end else begin
        open_edges = open_edges + 1;
      end
      if (s_axi_bvalid || s_axi_rvalid) begin
        error($sformatf("BVALID %b RVALID %b at axi_clk edge %0d of the reset (axi_rst_n %b)",
                        s_axi_bvalid, s_axi_rvalid, low_edges + open_edges, axi_rst_n));
      end
    end while ((!axi_rst_n || !s_axi_arready) && open_edges < AXI_TIMEOUT);
    note($sformatf("valids low over %0d axi_clk edges with axi_rst_n low and %0d after", low_edges,
                   open_edges));
  endtask

  // The later batches are issued after the reset, so they need SIGMA again
  task automatic test_reset_axi();
    int id;
    int split;
    logic [31:0] data;
    load_case("qr_random", id);
    split = case_first[id] + case_batches[id] / 2;
    @(negedge clk);
    beat_gap_percent = 10;
    polling = 1'b1;
    add_job(case_first[id], 2'b11);
    for (int b = case_first[id] + 1; b < split; b++) add_job(b, batch_mode[b]);
    while (issue_next < job_total) @(posedge clk);
    wait_cycles(pick(random_test, 0, 40));
    polling = 1'b0;
    read_register(ADDR_STATUS, data);
    if (!data[STATUS_RESERVED]) error("STATUS reserved-mode bit not set before the AXI reset");
    prepare_reset(1'b1);
    leave_responses_waiting();
    note($sformatf("AXI reset with %0d jobs issued, %0d output, input of job %0d beat %0d",
                   issue_next, out_job, beat_job, beat_offset));
    if (out_job >= job_total) error("no batch was running at the AXI reset");

    // The reset falls a quarter of a clk period after an axi_clk edge
    fork
      watch_valids_in_reset();
      apply_reset(1'b0, 1'b1, 2 * pick(random_test, 4, 12), 0);
    join
    read_register(ADDR_STATUS, data);
    if (data[STATUS_RESERVED]) error("STATUS reserved-mode bit survived the AXI reset");
    @(negedge clk);
    for (int b = split; b < case_first[id] + case_batches[id]; b++) add_job(b, batch_mode[b]);
    final_checks();
  endtask

  // A core reset restarts with a one-matrix Cholesky batch, which needs no SIGMA
  // write, so the issue and its beats are offered from the first cycle after the
  // release and its group starts as early as the design allows
  task automatic test_reset_min();
    int qr;
    int mixed;
    int cholesky;
    int pool [$];
    int batch;
    int quick;
    logic core;
    logic axi;
    load_case("qr_random", qr);
    load_case("mixed_modes", mixed);
    load_case("chol_random", cholesky);
    for (int b = 0; b < batch_total; b++) begin
      if (batch_count[b] <= 9) pool.push_back(b);
    end
    quick = find_batch(cholesky, MODE_CHOLESKY, 1);
    if (quick < 0) begin
      error("chol_random has no batch of one matrix");
      finish_run();
    end
    polling = 1'b1;
    ready_low_percent = 20;
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        axi = (kind != 0);
        @(negedge clk);
        batch = pool[pick(random_test, 0, pool.size() - 1)];
        add_job(batch, batch_mode[batch]);
        wait_cycles(pick(random_test, 20, 300));
        prepare_reset(axi && !core);
        batch = pool[pick(random_test, 0, pool.size() - 1)];
        if (core) begin
          restart_batch.push_back(quick);
          restart_mode.push_back(MODE_CHOLESKY);
          restart_batch.push_back(batch);
          restart_mode.push_back(batch_mode[batch]);
        end
        apply_reset(core, axi, 8, phase);
        if (!core) begin
          @(negedge clk);
          add_job(batch, batch_mode[batch]);
        end
        if (!axi) begin
          read_expect(ADDR_SIGMA, sigma_current, RESP_OKAY);
        end
        wait_outputs();
        check_counters();
      end
    end
    polling = 1'b0;
    final_checks();
  endtask

  task automatic test_largest();
    int id;
    load_case("largest", id);
    @(negedge clk);
    add_case(id);
    final_checks();
  endtask

  task automatic test_workload();
    int id;
    int first;
    int last;
    int sum;
    int pairs;
    int job_a;
    int job_b;
    int index_b;
    real interval;
    real overall;
    load_case("workload", id);
    if (case_batches[id] != 2) error("workload is not two batches");
    @(negedge clk);
    add_case(id);
    wait_outputs();

    // From a group start in the first batch to the same group of the second, so
    // the window spans the batch boundary and holds whole groups only
    first = 2 * D * ((stream_total / 8 + D - 1) / D);
    last = job_stream[1] + first;
    overall = real'(received_cycle[last] - received_cycle[first]) / real'((last - first) / 2);
    $display("FIGURE matrix_interval_cycles %.2f", overall);
    if (overall > 12.0) begin
      error($sformatf("matrix interval %.3f cycles over the middle of the stream is above 12",
                      overall));
    end

    // Within one batch: matrices D apart in full groups
    sum = 0;
    pairs = 0;
    for (int m = first / 2; m + D < last / 2; m++) begin
      job_a = (2 * m >= job_stream[1]) ? 1 : 0;
      job_b = (2 * (m + D) >= job_stream[1]) ? 1 : 0;
      index_b = m + D - job_stream[job_b] / 2;
      if (job_a == job_b && (index_b / D + 1) * D <= batch_count[job_batch[job_b]]) begin
        sum = sum + received_cycle[2 * (m + D)] - received_cycle[2 * m];
        pairs = pairs + 1;
      end
    end
    if (pairs > 0) begin
      interval = real'(sum) / real'(pairs * D);
      note($sformatf("workload: matrices %0d to %0d, %.3f cycles a matrix, %.3f within a batch",
                     first / 2, last / 2, overall, interval));
    end
    final_checks();
  endtask

  // Main sequence
  initial begin : main
    int unsigned mixed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    mixed = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    random_test = (mixed == 0) ? 32'h1 : mixed;
    random_core = next_random(random_test) | 32'h1;
    random_ready = next_random(random_test) | 32'h1;
    random_axi = next_random(random_test) | 32'h1;
    $display("[0] test %s seed %0d interleave %0d period %.5f ns", test_name, seed, D, period_ns);

    case (test_name)
      "largest", "backpressure", "workload", "reset_min": watchdog_cycles = 40000;
      default: watchdog_cycles = 20000;
    endcase

    // Both resets from time zero, released apart
    repeat (16) @(posedge clk);
    drive_point();
    axi_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    drive_point();
    rst_n = 1'b1;
    while (core_quiet || axi_quiet) @(posedge clk);
    wait_cycles(4);
    started = 1'b1;

    case (test_name)
      "qr": test_random_case("qr_random");
      "cholesky": test_random_case("chol_random");
      "short_groups": test_short_groups();
      "mixed_modes": test_mixed_modes();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "special": test_special();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_min": test_reset_min();
      "largest": test_largest();
      "workload": test_workload();
      default: error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
