# qrd_top clock tree settings

# The stock tree builder sees only the strip's registers and clock gates. The tiles and
# SRAMs come off the clock first. The tiles get the H-tree after it, each SRAM a leaf
# driver of its own beside its clock pin (a copy of a buffer of the register tree), and
# port budgets follow the built tree, so timing repair runs there.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Stronger and faster buffers than the platform's list: on the placed strip, BUFx16f, BUFx12f
# and BUFx8 in SLVT gave 328 ps of latency and 81 ps of spread at SS, against 439 ps and
# 97 ps with BUFx12, BUFx8 and BUFx4 in LVT. The clock buffers are under 3% of the cells.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# Leaf clusters of at most 16 sinks within 20 um. The builder's own choice on run r11 (20
# sinks within 50 um on the output port's gated clock, whose 280 flops lie along 251 um of
# the north edge) left 21 clock pins at up to 78.9 ps at TT, against 60 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# H-tree leaf, tile latency and SRAM clock lead
export TOP_HTREE_LEAF ?= BUFx12f_ASAP7_75t_SL
export TOP_TILE_INSERTION_PS ?=
export TOP_SRAM_CLOCK_LEAD_PS ?= 50

# Balance, trims and splits
# The strip aims 30 ps after the tiles' mean on global routes, because the extracted
# layouts of r12 and r16 put the strip 16 and 22 ps earlier against the tiles than global
# routing did.
export TOP_STRIP_CLOCK_LATE_PS ?= 30
export TOP_CLOCK_DELAY_TAP = BUFx8_ASAP7_75t_SL
export TOP_CLOCK_TRIM = BUFx6f_ASAP7_75t_SL
