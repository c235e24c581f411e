# Top level: strip, banks and the 4x4 tile array
include = "signoff/qrd_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/top/results/asap7/qrd_top/base/1_synth.v"
odb = "build/top/results/asap7/qrd_top/base/6_final.odb"
gds = "build/top/results/asap7/qrd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top.sdc", "constraints/qrd_top_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "qrd_tile"
lef = "build/tile/views/qrd_tile.lef"
gds = "build/tile/views/qrd_tile.gds"
lib = { slow = "build/tile/views/qrd_tile_SS.lib", fast = "build/tile/views/qrd_tile_FF.lib" }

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
