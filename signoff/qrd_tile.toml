# Array tile, hardened once and placed 16 times
include = "signoff/qrd_tile.limits.toml"
design = "designs/qrd_tile.json"

[files]
synth = "build/tile/results/asap7/qrd_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/qrd_tile/base/6_final.odb"
gds = "build/tile/results/asap7/qrd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile.sdc", "constraints/qrd_tile_scan.sdc"]

# Neighbour ports: the other tile's flop launches and captures, so 40% of the
# period is left outside. Hold is budgeted once for each path between tiles:
# inputs change 22 ps before the mean clock edge, outputs are held to it
# (see the constraints). The scan enable's pass-through takes the same output
# budget.
[[timing.port]]
name = "diagonal"
modes = ["shift"]
input_ns = [-0.022, 0.4069]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.022, 0.4069]
output_ns = [0.0, 0.4069]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.022, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan enable low"

# The tile is tested where it stands, in the top's bench, which has the banks
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# The top level ties diagonal high or low on each tile (Scoria-QRD
# specification, Array and tiles), so it never switches while the clock
# runs. Its constraints bound it by a maximum delay alone, which makes it an
# asynchronous input here.
[[crossing]]
scheme = "static"
from = ["diagonal"]
reason = "strap tied high or low per tile at the top level; constant while clk runs"
