# Array tile qrd_tile on ASAP7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = qrd_tile
export DESIGN_NICKNAME = qrd_tile

# Sources
# The flow's own clock gate replaces the behavioural wrapper in rtl/common.
TILE_RTL ?= $(PROJECT_DIR)/rtl/qrd_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export VERILOG_FILES = $(TILE_RTL) $(PROJECT_DIR)/flow/lib/qrd_clock_gate_asap7.v
export SDC_FILE = $(PROJECT_DIR)/constraints/qrd_tile.sdc
export TILE_SDC = $(SDC_FILE)

# Corners and cells
# The flops and clock buffers take the first Vt named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/setup.tcl

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this clock.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1017
# The reciprocal square root table (256 x 28) is a ROM that becomes logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# A square outline sized from the first synthesis (r01): 5,740 um2 of cells,
# 6,030 um2 once placed with scan flops and taps, which is 56% of this core
# and leaves the tree and the hold buffers to bring it to about 58%. The
# side is a multiple of 2.16 um, so that the tile holds a whole number of
# rows (0.27 um), sites (0.054 um) and M4 and M5 tracks (0.048 um).
export TILE_UTILIZATION = 58
export TILE_SIDE = 105.84
export TILE_MARGIN = 1.08
TILE_INNER = $(shell awk "BEGIN { print $(TILE_SIDE) - $(TILE_MARGIN) }")
export DIE_AREA = 0 0 $(TILE_SIDE) $(TILE_SIDE)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) $(TILE_INNER) $(TILE_INNER)
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export TILE_PIN_LAYER_NS = M5
export TILE_PIN_LAYER_EW = M4

# Power grid
# Pins and straps share these figures: no north or south pin lands on an M5 strap.
export TILE_M5_PITCH = 5.4
export TILE_M5_OFFSET = 0.3
export TILE_M5_WIDTH = 0.12
export TILE_M5_SPACING = 0.072
export TILE_M6_PITCH = 5.4
export TILE_M6_OFFSET = 0.513
export TILE_M6_WIDTH = 0.288
export TILE_M6_SPACING = 0.096

# Placement
export PLACE_DENSITY = 0.68
# After repair at the global route's estimates, slew on high-fanout nets
# came out up to 9% over the limit at the extracted wires (r07), so repair_design
# aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/place.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets follow the built tree, so the SDC is read again there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock.tcl
export PRE_CTS_TCL = $(TILE_FLOW)/clock_prepare.tcl
# Hold repair margins by class of path, from the hold that each class lost from the
# global route's estimate to the extracted wires on run r18: 95% of the flop-to-flop
# paths lost under 5 ps, and the ECO on the routed tile repairs the rest. Port paths and
# clock gate enables keep the 15 ps of release 1.0. The flow's own repair takes the least.
export TILE_HOLD_MARGIN_PORT = 15
export TILE_HOLD_MARGIN_INTERNAL = 5
export TILE_HOLD_MARGIN_SCAN = 5
export HOLD_SLACK_MARGIN = 5
export TILE_SCAN_ENABLE_GRID = 10
# Scan chains are stitched again after the tree, leaf by leaf, the leaves in bands of
# 40 rows (10.8 um).
export TILE_SCAN_GROUP_ROWS = 40
export TILE_SCAN_ENABLE_HOLD_MARGIN = 35
# SLVT buffers and gates cut the insertion delay at SS from 302 to 251 ps on
# average, for about 950 cells (2.3 points of the SLVT share).
export TILE_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Global route
export FASTROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_hold.tcl

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 0

# ECO
export TILE_ECO_HOLD_MARGIN = 5
# The clock spread trim aims 0.6 ps under release 1.0's 38.6 ps, since the
# views read the final extraction, 0.1 ps off the trim's own on run r38.
export TILE_CLOCK_SPREAD = 38.0

# Finishing

# Views
