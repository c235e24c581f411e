# qrd_tile through ORFS: synthesis to the final views, and the own checks of the tile

TILE_WORK ?= $(CURDIR)/build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/qrd_tile/base
TILE_ABSTRACT = $(TILE_WORK)/abstract
TILE_RTL ?= rtl/qrd_pkg.sv $(sort $(wildcard rtl/tile/*.sv))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE ?=

# The flow's own make runs one job at a time (-j 1): its synthesis rule names two
# targets, and under a shared job server it would start yosys twice on one folder.
TILE_FLOW = timeout $(STAGE_TIMEOUT) $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  TILE_RTL="$(abspath $(TILE_RTL))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  TMPDIR=/tmp

TILE_SCRIPTS = flow/tile/setup.tcl flow/lib/scan.tcl flow/lib/flow_checks.tcl
TILE_FLOORPLAN_SCRIPTS = flow/tile/pins.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl

.PHONY: tile-synth tile-resynth tile-floorplan tile-global-place tile-place tile-cts tile-abstract
.PHONY: tile-checks tile-gp-checks tile-picture ci-tile

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb tile-checks
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-abstract: $(TILE_ABSTRACT)/qrd_tile.lef

# Each stage runs again when its own inputs change, from its saved database.
# The settings in config.mk restart the flow at the floorplan: after a change
# to the synthesis settings, run make tile-resynth.
$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) flow/lib/qrd_clock_gate_asap7.v
	$(TILE_FLOW) synth DONT_USE_CELLS="$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)"

tile-resynth:
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) synth DONT_USE_CELLS="$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)"

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb flow/tile/config.mk \
    constraints/qrd_tile.sdc $(TILE_SCRIPTS) $(TILE_FLOORPLAN_SCRIPTS)
	cp constraints/qrd_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb flow/tile/stitch.tcl
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb flow/tile/place.tcl
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/tile/clock.tcl
	$(TILE_FLOW) do-cts

# Own checks of the placed tile
TILE_CHECK = $(TILE_FLOW) run RUN_LOG_NAME_STEM
tile-checks: $(TILE_RESULTS)/3_place.odb
	$(TILE_CHECK)=check_vt TILE_ODB=$< RUN_SCRIPT=$(CURDIR)/scripts/tile_vt_share.tcl
	$(TILE_CHECK)=check_floorplan TILE_ODB=$< RUN_SCRIPT=$(CURDIR)/scripts/tile_floorplan_check.tcl
	$(TILE_CHECK)=check_logs TILE_STAGE=3_place RUN_SCRIPT=$(CURDIR)/scripts/tile_log_check.tcl

tile-gp-checks: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_CHECK)=check_vt_gp TILE_ODB=$< RUN_SCRIPT=$(CURDIR)/scripts/tile_vt_share.tcl
	$(TILE_CHECK)=check_floorplan_gp TILE_ODB=$< RUN_SCRIPT=$(CURDIR)/scripts/tile_floorplan_check.tcl
	$(TILE_CHECK)=check_logs_gp TILE_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/scripts/tile_log_check.tcl

# Continuous integration: synthesis through global placement and the checks
ci-tile: tile-gp-checks

# Timing views of the placed tile, one corner in each session
$(TILE_ABSTRACT)/qrd_tile.lef: $(TILE_RESULTS)/3_place.odb flow/tile/abstract.tcl constraints/qrd_tile.sdc
	mkdir -p $(TILE_ABSTRACT)
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow TILE_ODB=$< \
	  TILE_ABSTRACT=$(TILE_ABSTRACT) RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast TILE_ODB=$< \
	  TILE_ABSTRACT=$(TILE_ABSTRACT) RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=abstract_typ CORNERS=typ TILE_ODB=$< \
	  TILE_ABSTRACT=$(TILE_ABSTRACT) RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl

# Layout picture of the placed tile
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
tile-picture: $(TILE_WORK)/qrd_tile_placed.png
$(TILE_WORK)/qrd_tile_placed.png: $(TILE_RESULTS)/3_place.odb flow/lib/layout_picture.py
	$(TILE_FLOW) 3_place.odb.def
	PICTURE_DEF=$(TILE_RESULTS)/3_place.odb.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)" \
	  timeout 10m klayout -zz -r flow/lib/layout_picture.py

