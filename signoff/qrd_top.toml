# Top level: strip, banks and the 4x4 tile array
include = "signoff/qrd_top.limits.toml"
design = "design.json"
patience = 6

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
