// AXI4-Lite configuration and status registers
//
// One write and one read are in flight at a time. A write is held until both
// its address and its data have arrived, is done on the next edge and then
// answered, and a read is answered the cycle after its address is accepted.
// Core-domain status is sampled directly, since the two clocks are synchronous.
module qrd_axi_regs #(
  parameter int INTERLEAVE = 8
) (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        reset_n_pin,
  input  logic        gate_test,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_busy,
  input  logic [31:0] core_batches,
  input  logic [31:0] core_matrices,
  input  logic        core_reserved_mode,
  input  logic        core_saturation,

  output logic [15:0] sigma_mantissa,
  output logic [5:0]  sigma_exponent
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_SIGMA = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERROR_CLEAR = 10'd3;
  localparam logic [9:0] WORD_BATCHES = 10'd4;
  localparam logic [9:0] WORD_MATRICES = 10'd5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic reset_any;

  assign reset_any = reset | reset_early;

  // Write channel
  logic       aw_held;
  logic       w_held;
  logic [9:0] aw_word;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic       aw_take;
  logic       w_take;
  logic       b_take;
  logic       write_do;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid;
  logic       bvalid_next;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign b_take = bvalid & s_axi_bready;
  assign write_do = aw_held & w_held & ~bvalid;

  assign aw_held_next = aw_take | (aw_held & ~write_do);
  assign w_held_next = w_take | (w_held & ~write_do);
  assign bvalid_next = write_do | (bvalid & ~b_take);

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      aw_word <= s_axi_awaddr[11:2];
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // Ports close on the early reset, one edge before the logic resets
  always_ff @(posedge axi_clk) begin
    if (reset_any) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready <= ~w_held_next & ~bvalid_next;
      bvalid <= bvalid_next;
    end
  end

  // Write decode
  logic write_sigma;
  logic write_clear;
  logic write_known;

  assign write_sigma = write_do & (aw_word == WORD_SIGMA);
  assign write_clear = write_do & (aw_word == WORD_ERROR_CLEAR) & w_strb[0];
  assign write_known = (aw_word <= WORD_MATRICES);

  always_ff @(posedge axi_clk) begin
    if (write_do)
      s_axi_bresp <= write_known ? OKAY : SLVERR;
  end

  // SIGMA
  logic       sigma_clk;
  logic [21:0] sigma_merged;

  qrd_clock_gate u_sigma_gate (
    .clk         (axi_clk),
    .enable      (write_sigma | reset),
    .test_enable (gate_test),
    .gated_clk   (sigma_clk)
  );

  assign sigma_merged[7:0] = w_strb[0] ? w_data[7:0] : sigma_mantissa[7:0];
  assign sigma_merged[15:8] = w_strb[1] ? w_data[15:8] : sigma_mantissa[15:8];
  assign sigma_merged[21:16] = w_strb[2] ? w_data[21:16] : sigma_exponent;

  always_ff @(posedge sigma_clk) begin
    if (reset) begin
      sigma_mantissa <= 16'd0;
      sigma_exponent <= 6'd0;
    end else begin
      sigma_mantissa <= sigma_merged[15:0];
      sigma_exponent <= sigma_merged[21:16];
    end
  end

  // Sticky error bits
  // A core event in the same cycle as a clear wins, so that it is never lost.
  logic reserved_sticky;
  logic saturation_sticky;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      reserved_sticky <= 1'b0;
      saturation_sticky <= 1'b0;
    end else begin
      reserved_sticky <= core_reserved_mode | (reserved_sticky & ~(write_clear & w_data[1]));
      saturation_sticky <= core_saturation | (saturation_sticky & ~(write_clear & w_data[2]));
    end
  end

  // Read channel
  logic       ar_held;
  logic [9:0] ar_word;
  logic       ar_take;
  logic       r_take;
  logic       read_do;
  logic       ar_held_next;
  logic       rvalid;
  logic       rvalid_next;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign r_take = rvalid & s_axi_rready;
  assign read_do = ar_held & ~rvalid;
  assign ar_held_next = ar_take | (ar_held & ~read_do);
  assign rvalid_next = read_do | (rvalid & ~r_take);

  always_ff @(posedge axi_clk) begin
    if (reset)
      ar_held <= 1'b0;
    else
      ar_held <= ar_held_next;
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take)
      ar_word <= s_axi_araddr[11:2];
  end

  always_ff @(posedge axi_clk) begin
    if (reset_any) begin
      s_axi_arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~ar_held_next & ~rvalid_next;
      rvalid <= rvalid_next;
    end
  end

  // Valids at the pins
  // axi_rst_n masks both valids directly, so that they are low at every edge that
  // sees it low, ahead of its synchronizer. The handshake logic reads the registers,
  // so the raw reset reaches no register.
  assign s_axi_bvalid = bvalid & reset_n_pin;
  assign s_axi_rvalid = rvalid & reset_n_pin;

  // Read data, sampled before any write on the same edge
  logic [31:0] read_value;
  logic [1:0]  read_response;

  always_comb begin
    read_value = 32'd0;
    read_response = OKAY;
    case (ar_word)
      WORD_ID:          read_value = {24'h5152D0, 8'(INTERLEAVE)};
      WORD_SIGMA:       read_value = {10'd0, sigma_exponent, sigma_mantissa};
      WORD_STATUS:      read_value = {29'd0, saturation_sticky, reserved_sticky, core_busy};
      WORD_ERROR_CLEAR: read_value = 32'd0;
      WORD_BATCHES:     read_value = core_batches;
      WORD_MATRICES:    read_value = core_matrices;
      default:          read_response = SLVERR;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_do) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_response;
    end
  end

endmodule
