# Array tile, hardened once and placed 16 times
include = "signoff/qrd_tile.limits.toml"
design = "designs/qrd_tile.json"

[files]
synth = "build/tile/results/asap7/qrd_tile/base/1_synth.v"
odb = "build/tile/results/asap7/qrd_tile/base/6_final.odb"
gds = "build/tile/results/asap7/qrd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile.sdc", "constraints/qrd_tile_scan.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan enable low"
