// Unknown-value checker on the control outputs of qrd_top and its tiles
`timescale 1ns / 1fs

module qrd_fourstate_monitor (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         check_core,
  input  logic         check_axi,
  input  logic         check_tiles,

  input  logic         iss_ready,
  input  logic         mvi_ready,
  input  logic         mvo_valid,
  input  logic [255:0] mvo_data,
  input  logic [9:0]   mvo_addr,
  input  logic [11:0]  mvo_exp,

  input  logic         s_axi_awready,
  input  logic         s_axi_wready,
  input  logic         s_axi_bvalid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arready,
  input  logic         s_axi_rvalid,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,

  // Tile (i, j) at bit 4i + j
  input  logic [15:0]  tile_reset,
  input  logic [15:0]  tile_row_valid,
  input  logic [15:0]  tile_east_valid,
  input  logic [15:0]  tile_west_valid,
  input  logic [15:0]  tile_result_valid
);

  int unsigned core_checks = 0;
  int unsigned axi_checks = 0;
  int unsigned payload_checks = 0;
  int unsigned tile_checks = 0;
  int unsigned reset_checks = 0;

  // The bench ends at the first unknown value, since later ones are
  // mostly its consequences.
  task automatic report_failure(input string what);
    $display("FOURSTATE FAIL %s at %0.3f ns", what, $realtime);
    $stop;
  endtask

  // Narrower values arrive zero-extended, which adds no unknown bits
  task automatic expect_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      report_failure($sformatf("%s = 'h%0h", name, value));
    end
  endtask

  task automatic expect_tile_known(input int tile, input string name, input logic value);
    if ($isunknown(value)) begin
      report_failure($sformatf("u_tile_%0d%0d.%s = %b", tile / 4, tile % 4, name, value));
    end
  endtask

  // Outputs are registers, so the values seen at an edge are those held
  // through the cycle that it ends.
  always @(posedge clk) begin
    if (check_core) begin
      core_checks++;
      expect_known("iss_ready", 256'(iss_ready));
      expect_known("mvi_ready", 256'(mvi_ready));
      expect_known("mvo_valid", 256'(mvo_valid));
      if (mvo_valid) begin
        payload_checks++;
        expect_known("mvo_addr", 256'(mvo_addr));
        expect_known("mvo_exp", 256'(mvo_exp));
        expect_known("mvo_data", mvo_data);
      end
    end
  end

  always @(posedge clk) begin
    if (check_tiles) begin
      tile_checks++;
      for (int t = 0; t < 16; t++) begin
        expect_tile_known(t, "rst_out", tile_reset[t]);
        expect_tile_known(t, "row_out_valid", tile_row_valid[t]);
        expect_tile_known(t, "rot_out_e_valid", tile_east_valid[t]);
        expect_tile_known(t, "rot_out_w_valid", tile_west_valid[t]);
        expect_tile_known(t, "res_out_valid", tile_result_valid[t]);
      end
    end
  end

  // Both valids are low, and known, at every edge that sees axi_rst_n low, from time
  // zero on, before any register has reset.
  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      reset_checks++;
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        report_failure($sformatf("s_axi_bvalid = %b, s_axi_rvalid = %b with axi_rst_n = %b",
                                 s_axi_bvalid, s_axi_rvalid, axi_rst_n));
      end
    end
  end

  always @(posedge axi_clk) begin
    if (check_axi) begin
      axi_checks++;
      expect_known("s_axi_awready", 256'(s_axi_awready));
      expect_known("s_axi_wready", 256'(s_axi_wready));
      expect_known("s_axi_bvalid", 256'(s_axi_bvalid));
      expect_known("s_axi_arready", 256'(s_axi_arready));
      expect_known("s_axi_rvalid", 256'(s_axi_rvalid));
      if (s_axi_bvalid) begin
        expect_known("s_axi_bresp", 256'(s_axi_bresp));
      end
      if (s_axi_rvalid) begin
        expect_known("s_axi_rresp", 256'(s_axi_rresp));
        expect_known("s_axi_rdata", 256'(s_axi_rdata));
      end
    end
  end

endmodule
