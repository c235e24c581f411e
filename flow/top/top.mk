# qrd_top through ORFS: synthesis, floorplan, placement and the early checks

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_WORK ?= $(TOP_ROOT)/build/top_flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/base
TOP_CORES ?= $(or $(NUM_CORES),4)
TOP_TIME_LIMIT ?= 4h
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the platform's own list bars the rest.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own make runs one job at a time (-j 1): its synthesis rule names two
# targets, and under a shared job server it would start yosys twice on one folder.
TOP_ORFS = TMPDIR=/tmp timeout $(TOP_TIME_LIMIT) $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-report ci-top-early

top-synth: $(TILE_ABSTRACT)/qrd_tile.lef
	$(TOP_ORFS) synth
	$(TOP_ORFS) synth-report
	@awk '/ cells$$/ { print "qrd_top synthesis: " $$1 " cells, macros included"; exit }' \
	  $(TOP_WORK)/reports/asap7/qrd_top/base/synth_stat.txt

top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report.tcl RUN_LOG_NAME_STEM=3_7_top_report

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report.tcl RUN_LOG_NAME_STEM=3_7_top_report

ci-top-early: top-place
	cd $(TOP_ROOT) && QRD_TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_top_floorplan.tcl
	cd $(TOP_ROOT) && signoff run signoff/qrd_top.toml --early $(TOP_RESULTS)/3_place.odb

# Layout picture of the placed top: macros by their outlines, the strip's
# cells, and the M8/M9 mesh
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef) $(TOP_ROOT)/build/tile/abstract/qrd_tile.lef

.PHONY: top-picture
top-picture: $(TOP_WORK)/qrd_top_placed.png
$(TOP_WORK)/qrd_top_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/lib/layout_picture.py
	$(TOP_ORFS) 3_place.odb.def
	PICTURE_DEF=$(TOP_RESULTS)/3_place.odb.def PICTURE_FILE=$@ PICTURE_LAYERS="M1 M4 M8 M9" \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" timeout 10m klayout -zz -r $(TOP_ROOT)/flow/lib/layout_picture.py
