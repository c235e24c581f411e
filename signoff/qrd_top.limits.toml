# QR and Cholesky slot top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.031]

# Register file abuts on the north edge
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mvi_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mvo_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration fabric is far, on the west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.119]
output_ns = [0.0, 1.119]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Each SRAM counts at 4 mW or more for IR drop
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 4.0 }

# Sustained QR workload: one matrix every 12 cycles
[[goal]]
figure = "bench_matrix_interval_cycles"
max = 12.0

# Outline at RTL freeze: the routed tile at 58% utilization, 4x4 under the
# north strip with 8 um channels (457.488 x 509.76 um at 58.2%, 458.2 x 510.5 um at 58.0%)
[[goal]]
figure = "die_area_um2"
max = 234000.0
