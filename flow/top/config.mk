# qrd_top on ASAP7: ORFS design configuration

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = qrd_top
export DESIGN_NICKNAME = qrd_top
export PLATFORM = asap7

# Hardened tile and SRAM views
# The tile comes from its own flow as LEF, one Liberty file per corner and GDS. The top
# reads the copies that top.mk keeps in its build folder, so that a tile run in progress
# does not change a top run under way.
QRD_TILE_DIR ?= $(TOP_ROOT)/build/top_flow/tile_views
export QRD_TILE_LEF ?= $(QRD_TILE_DIR)/qrd_tile.lef
export QRD_TILE_LIB_SLOW ?= $(QRD_TILE_DIR)/qrd_tile_slow.lib
export QRD_TILE_LIB_FAST ?= $(QRD_TILE_DIR)/qrd_tile_fast.lib
export QRD_TILE_GDS ?= $(QRD_TILE_DIR)/qrd_tile.gds

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(QRD_TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(QRD_TILE_LIB_SLOW)
# The kit has no layout of either SRAM, so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(wildcard $(QRD_TILE_GDS))

# Corners
# Synthesis maps at SS. Repair sees SS and FF, with the SRAMs' typical view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QRD_TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QRD_TILE_LIB_FAST)
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/setup.tcl

# Synthesis
# qrd_tile and the SRAMs are black boxes, known from their Liberty files alone. The flow's
# own clock gate replaces the behavioural wrapper in rtl/common.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/qrd_pkg.sv \
                        $(filter-out %/qrd_clock_gate.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                        $(TOP_ROOT)/flow/lib/qrd_clock_gate_asap7.v \
                        $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/qrd_top.sdc
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1017
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The die is derived from the tile and bank sizes before the rows are made. With the
# 105.84 um tile, the 5.472 um channels used since run r29 and 5.568 um ones, two tracks
# wider, round to the same 450.144 x 498.96 um die, under 225,000 um2. The wider channels
# have not been tried.
export TOP_CHANNEL ?= 5.472
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# North pins go on the vertical layer, west pins on the horizontal one.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export QRD_PIN_LAYER_NORTH = M5
export QRD_PIN_LAYER_WEST = M4
export TIE_SEPARATION = 2

# Scan flops replace the mapped flops before the macros are placed.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_release.tcl

# Routing layers
# Clock nets route on M4 to M7. With M5 to M7 (run r31) the H-tree's runs along the channels
# moved from M4 to M6, and the tile clock pins came 40 ps later and 20.7 ps apart at global
# route (r25: 8.9 ps).
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Later stages
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/clock.mk
include $(TOP_FLOW_DIR)/route.mk
