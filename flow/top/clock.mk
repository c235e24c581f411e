# qrd_top clock tree settings

# The stock tree builder sees only the strip's registers and clock gates. The tiles and
# SRAMs come off the clock first. The tiles get the H-tree after it, the SRAMs a tap on
# the register tree, and port budgets follow the built tree, so timing repair runs there.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# H-tree leaf, tile latency and SRAM clock lead
export TOP_HTREE_LEAF ?= BUFx12f_ASAP7_75t_L
export TOP_TILE_INSERTION_PS ?=
export TOP_SRAM_CLOCK_LEAD_PS ?= 50
