# qrd_top through ORFS, from synthesis to the merged GDS

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR = $(TOP_ROOT)/flow/top
TOP_WORK ?= $(TOP_ROOT)/build/top_flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/qrd_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_TILE_VIEWS = $(TOP_WORK)/tile_views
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
	QRD_TILE_DIR=$(TOP_TILE_VIEWS) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final
.PHONY: top-report top-picture top-picture-final ci-top-early top-tile-views

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# Tile views
# The tile's views are copied into the build folder, and only when their content has
# changed, so that a stage reruns on a new view and not on a new date.
TILE_VIEW_SOURCE ?= $(TOP_ROOT)/build/tile/abstract
TILE_GDS_SOURCES = $(TILE_VIEW_SOURCE)/qrd_tile.gds $(TOP_ROOT)/build/tile/results/asap7/qrd_tile/base/6_final.gds
TOP_TILE_TIMING = $(TOP_TILE_VIEWS)/qrd_tile.lef $(TOP_TILE_VIEWS)/qrd_tile_slow.lib $(TOP_TILE_VIEWS)/qrd_tile_fast.lib

top-tile-views: $(TOP_TILE_TIMING)

$(TOP_TILE_VIEWS)/qrd_tile%: FORCE
	@mkdir -p $(@D)
	@cmp -s $(TILE_VIEW_SOURCE)/$(@F) $@ || { cp $(TILE_VIEW_SOURCE)/$(@F) $@ && echo "qrd_top: new tile view $(@F)"; }

$(TOP_TILE_VIEWS)/qrd_tile.gds: FORCE
	@mkdir -p $(@D)
	@source=$$(ls $(TILE_GDS_SOURCES) 2>/dev/null | head -1); \
	  if [ -z "$$source" ]; then echo "qrd_top: the tile has no GDS yet"; exit 1; fi; \
	  cmp -s $$source $@ || { cp $$source $@ && echo "qrd_top: new tile GDS from $$source"; }

.PHONY: FORCE
FORCE:

# Stage inputs
# Each stage's stamp holds the checksums of its inputs, its predecessor's database among
# them. The stamp is rewritten only when a checksum changes, so a stage runs again after
# a change of content, from the database of the stage before it.
# Every stage that times the design reads the tile's views, so placement, clock tree,
# global route and ECO stamp them too: on run r41 a new tile view (the tile's clock
# trim) left the floorplan's database as it was, and placement and the clock tree,
# which balances the strip against the tiles' insertion delay, would have been kept.
TOP_RTL = $(TOP_ROOT)/rtl/qrd_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) $(TOP_ROOT)/flow/lib/qrd_clock_gate_asap7.v
TOP_SDC = $(TOP_ROOT)/constraints/qrd_top.sdc $(TOP_FLOW_DIR)/flow.sdc
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW_DIR)/config.mk
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/setup.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,floorplan.tcl pins.tcl macros.tcl pdn.tcl pdn_release.tcl scan_swap.tcl) \
  $(TOP_ROOT)/flow/lib/scan.tcl $(TOP_TILE_TIMING)
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW_DIR)/place.mk \
  $(TOP_FLOW_DIR)/scan_stitch.tcl $(TOP_FLOW_DIR)/scan.tcl $(TOP_FLOW_DIR)/place_ports.tcl $(TOP_TILE_TIMING)
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW_DIR)/clock.mk $(TOP_SDC) \
  $(addprefix $(TOP_FLOW_DIR)/,clock_prepare.tcl clock.tcl clock_htree.tcl scan.tcl) $(TOP_ROOT)/flow/lib/scan.tcl \
  $(TOP_TILE_TIMING)
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_DIR)/route.mk \
  $(TOP_FLOW_DIR)/route_balance.tcl $(TOP_FLOW_DIR)/route_rehang.tcl $(TOP_FLOW_DIR)/clock_htree.tcl $(TOP_TILE_TIMING)
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_DIR)/route.mk $(TOP_FLOW_DIR)/route_slots.tcl
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_DIR)/extract.tcl $(TOP_FLOW_DIR)/eco.tcl \
  $(TOP_FLOW_DIR)/straighten.tcl $(TOP_FLOW_DIR)/top.mk $(TOP_TILE_TIMING)
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_TILE_VIEWS)/qrd_tile.gds $(TOP_FLOW_DIR)/report.tcl

define top_stamp
$(TOP_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(TOP_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "qrd_top: $(1) inputs changed"; fi
endef

$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

# Stages
# Each keeps the flow's own databases (1_synth.odb to 6_final.odb) and reports. A stage's
# SDC is written with its database.
$(foreach stage,1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route,$(eval $(TOP_RESULTS)/$(stage).sdc: $(TOP_RESULTS)/$(stage).odb))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5 | $(TOP_TILE_TIMING)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_ORFS) do-synth-report
	@awk '/ cells$$/ { print "qrd_top synthesis: " $$1 " cells, macros included"; exit }' \
	  $(TOP_WORK)/reports/asap7/qrd_top/base/synth_stat.txt

$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_synth.odb

# The synthesized database holds the tile's LEF master, so it is written again from the
# netlist with the current tile views before each floorplan. A new tile outline or pin
# would otherwise reach the floorplan from the views of an earlier tile.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=3_7_top_report TOP_STAGE=3_place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.md5
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=4_2_top_report TOP_STAGE=4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.md5
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=5_1_top_report TOP_STAGE=5_1_grt

# Before detailed routing, the slots along the crossings' tracks in the M4 blockages between
# the tile columns are widened to the wide-metal spacing (route_slots.tcl).
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route.md5
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell PRE_DETAIL_ROUTE_TCL=$(TOP_FLOW_DIR)/route_slots.tcl

# Timing ECO on the routed database, with extracted parasitics. It writes 5_4_eco.odb,
# which the final stage reads as 5_route.odb. straighten.tcl then draws any tile-to-tile
# crossing that the router took off its pins' track as one straight segment.
# TOP_ECO_REPAIR = 0 extracts, reports and swaps threshold flavors and leaf drivers only (see
# eco.tcl), and is the default. With repair on a copy of run r19 (32 hold buffers, 64 nets
# opened), the router stopped with DRT-1231 at the scan-enable pin of an untouched net, and
# with that net's wires removed its second route still ended with 4 markers on it.
TOP_ECO_REPAIR ?= 0
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.md5
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco TOP_ECO_REPAIR=$(TOP_ECO_REPAIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/straighten.tcl RUN_LOG_NAME_STEM=5_4_straighten
	cp $(TOP_RESULTS)/5_4_eco.odb $@
	$(TOP_ORFS) do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.md5
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=6_2_top_report TOP_STAGE=6_final

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=top_report TOP_STAGE=$(or $(TOP_STAGE),3_place)

# Continuous integration: the placed top against its floorplan and its early sign-off
ci-top-early: top-place
	cd $(TOP_ROOT) && QRD_TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_top_floorplan.tcl
	cd $(TOP_ROOT) && signoff run signoff/qrd_top.toml --early $(TOP_RESULTS)/3_place.odb

# Layout pictures
# The placed top shows the macros by their outlines, the strip's cells and the M8 and M9
# mesh. The routed top shows the tiles' and SRAMs' outlines, the strip's cells and the
# clock and signal wiring on M4 to M7.
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef) $(TOP_TILE_VIEWS)/qrd_tile.lef

top-picture: $(TOP_WORK)/qrd_top_placed.png
$(TOP_WORK)/qrd_top_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/lib/layout_picture.py
	$(TOP_ORFS) 3_place.odb.def
	PICTURE_DEF=$(TOP_RESULTS)/3_place.odb.def PICTURE_FILE=$@ PICTURE_LAYERS="M1 M4 M8 M9" \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" timeout 10m klayout -zz -r $(TOP_ROOT)/flow/lib/layout_picture.py

top-picture-final: $(TOP_WORK)/qrd_top_routed.png
$(TOP_WORK)/qrd_top_routed.png: $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/flow/lib/layout_picture.py
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_LAYERS="M1 M5 M6 M7" \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" timeout 10m klayout -zz -r $(TOP_ROOT)/flow/lib/layout_picture.py
