# qrd_top on ASAP7: ORFS design configuration

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = qrd_top
export DESIGN_NICKNAME = qrd_top
export PLATFORM = asap7

# Hardened tile and SRAM views
# The tile comes from its own flow as LEF and one Liberty file per corner, and its GDS
# once it is routed.
QRD_TILE_DIR ?= $(TOP_ROOT)/build/tile/abstract
export QRD_TILE_LEF ?= $(QRD_TILE_DIR)/qrd_tile.lef
export QRD_TILE_LIB_SLOW ?= $(QRD_TILE_DIR)/qrd_tile_slow.lib
export QRD_TILE_LIB_FAST ?= $(QRD_TILE_DIR)/qrd_tile_fast.lib
export QRD_TILE_GDS ?= $(TOP_ROOT)/build/tile/results/asap7/qrd_tile/base/6_final.gds

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(QRD_TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(QRD_TILE_LIB_SLOW)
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
export SDC_FILE = $(TOP_ROOT)/constraints/qrd_top.sdc
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The die is derived from the tile and bank sizes before the rows are made.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# North pins go on the vertical layer, west pins on the horizontal one.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export QRD_PIN_LAYER_NORTH = M5
export QRD_PIN_LAYER_WEST = M4
export TIE_SEPARATION = 2

# Macro placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_release.tcl

# Placement
export PLACE_DENSITY = 0.50
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
