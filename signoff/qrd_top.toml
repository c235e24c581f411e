# Top level: strip, banks and the 4x4 tile array
include = "signoff/qrd_top.limits.toml"
design = "design.json"
patience = 6

# The AXI4-Lite clock is synchronous and edge-aligned with the core clock, at
# half its rate, so paths between them are timed as synchronous paths.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/top_flow/results/asap7/qrd_top/base/1_2_yosys.v"
odb = "build/top_flow/results/asap7/qrd_top/base/6_final.odb"
gds = "build/top_flow/results/asap7/qrd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_scan.sdc"]

# Release 1.1 brings the die under 225,000 um2 by a smaller pitch or tile
# (Scoria-QRD specification, Floorplan). The locked 234,000 um2 stays.
[[goal]]
figure = "die_area_um2"
max = 225000.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "qrd_tile"
lef = "build/tile/abstract/qrd_tile.lef"
gds = "build/tile/abstract/qrd_tile.gds"
lib = { slow = "build/tile/abstract/qrd_tile_slow.lib", fast = "build/tile/abstract/qrd_tile_fast.lib", typical = "build/tile/abstract/qrd_tile_typ.lib" }

# Scan ports are budgeted like the register-file ports they sit beside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clocks and resets are driven by the core's own buffers
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan controls low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous board inputs and enter a two-stage synchronizer of their own domain"

# Address bits [1:0] are ignored, and no register has a bit above 21, so write
# data bits [31:22] and the strobe of byte 3 are never read.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "ignored by the register map (Scoria-QRD interface, Registers)"

# Responses are OKAY (00) or SLVERR (10), so bit 0 of each is always 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only (Scoria-QRD interface, Ports)"
