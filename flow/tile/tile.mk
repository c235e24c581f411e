# qrd_tile through ORFS: synthesis to the final views, and the own checks of the tile

TILE_WORK ?= $(CURDIR)/build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/qrd_tile/base
TILE_ABSTRACT = $(TILE_WORK)/abstract
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_CONFIG = flow/tile/config.mk
TILE_SDC = constraints/qrd_tile.sdc
TILE_RTL ?= rtl/qrd_pkg.sv $(sort $(wildcard rtl/tile/*.sv))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE ?=

# The flow's own make runs one job at a time (-j 1): its synthesis rule names two
# targets, and under a shared job server it would start yosys twice on one folder.
TILE_FLOW = timeout $(STAGE_TIMEOUT) $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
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

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-grt tile-route
.PHONY: tile-eco tile-final tile-views tile-abstract tile-checks tile-gp-checks ci-tile
.PHONY: tile-picture tile-picture-final tile-stamp-check

tile-synth: $(TILE_RESULTS)/1_2_yosys.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb tile-checks
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_3_fillcell.odb
tile-eco: $(TILE_RESULTS)/5_4_eco.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_ABSTRACT)/qrd_tile.lef
tile-abstract: tile-views

# Stage stamps
# A stamp holds the checksums of a stage's input files, of its sections of
# config.mk and of the settings given here, and is rewritten only when one of
# them changes. Each stage depends on its stamp alone, so it runs again when
# the content of its inputs changes, and never because of a file date. The
# upstream database is among the inputs, so a stage that runs again is
# followed by every later one.
# $(1) stage, $(2) input files, $(3) sections of config.mk by their label
# lines, $(4) settings from this file
define tile_stamp
$(TILE_STAMPS)/$(1).md5: $(2) tile-stamp-check
	@mkdir -p $(TILE_STAMPS)
	@{ md5sum $(2); \
	  awk -v want='^($(3))$$$$' 'last == "" && /^# / { name = substr($$$$0, 3) } name ~ want { print } { last = $$$$0 }' \
	    $(TILE_CONFIG) | md5sum; \
	  echo '$(4)' | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "qrd_tile $(1): inputs changed"; fi
endef

tile-stamp-check: ;

TILE_COMMON_SECTIONS = Array tile.*|Sources|Corners and cells

# Synthesis
$(eval $(call tile_stamp,synth,$(TILE_RTL) flow/lib/qrd_clock_gate_asap7.v,$(TILE_COMMON_SECTIONS)|Synthesis,$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)))
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_STAMPS)/synth.md5
	$(TILE_FLOW) do-yosys-canonicalize do-yosys DONT_USE_CELLS="$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)"

# Floorplan, with the scan flops and the power grid
# The committed constraints replace the copy that synthesis made, so a
# change to them needs no new synthesis.
$(eval $(call tile_stamp,floorplan,$(TILE_RESULTS)/1_2_yosys.v $(TILE_SDC) $(TILE_SCRIPTS) $(TILE_FLOORPLAN_SCRIPTS),$(TILE_COMMON_SECTIONS)|Floorplan|Power grid,$(TILE_DONT_USE)))
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.md5
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth
	$(TILE_FLOW) do-floorplan

# Global placement and scan stitching
$(eval $(call tile_stamp,global_place,$(TILE_RESULTS)/2_floorplan.odb flow/tile/stitch.tcl $(TILE_SCRIPTS),Placement,$(TILE_DONT_USE)))
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/global_place.md5
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing, setup repair and legalisation
$(eval $(call tile_stamp,place,$(TILE_RESULTS)/3_3_place_gp.odb flow/tile/place.tcl $(TILE_SCRIPTS),Placement,$(TILE_DONT_USE)))
$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.md5
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then timing and hold repair against the built tree
$(eval $(call tile_stamp,cts,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/lib/scan_enable.tcl flow/lib/scan_order.tcl flow/lib/hold_repair.tcl flow/tile/clock_prepare.tcl flow/tile/clock.tcl $(TILE_SCRIPTS),Clock tree,$(TILE_DONT_USE)))
$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.md5
	$(TILE_FLOW) do-cts

# Global route with its repair
$(eval $(call tile_stamp,grt,$(TILE_RESULTS)/4_cts.odb flow/tile/global_route.tcl flow/tile/global_route_hold.tcl flow/lib/hold_repair.tcl $(TILE_SCRIPTS),Global route,$(TILE_DONT_USE)))
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.md5
	$(TILE_FLOW) do-5_1_grt

# Detailed route and filler cells
$(eval $(call tile_stamp,route,$(TILE_RESULTS)/5_1_grt.odb $(TILE_SCRIPTS),Detailed route,$(TILE_DONT_USE)))
$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_STAMPS)/route.md5
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, then the clock spread trim
$(eval $(call tile_stamp,eco,$(TILE_RESULTS)/5_3_fillcell.odb $(TILE_SDC) flow/tile/extract.tcl flow/tile/eco.tcl flow/tile/clock_spread.tcl $(TILE_SCRIPTS),ECO,$(TILE_DONT_USE)))
$(TILE_RESULTS)/5_4_eco.odb: $(TILE_STAMPS)/eco.md5
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=5_4_extract TILE_ODB=$(TILE_RESULTS)/5_3_fillcell.odb \
	  TILE_SPEF=$(TILE_RESULTS)/5_4_eco_before.spef RUN_SCRIPT=$(CURDIR)/flow/tile/extract.tcl
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=5_4_eco TILE_SPEF=$(TILE_RESULTS)/5_4_eco_before.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=5_4_clock_spread TILE_SPEF=$(TILE_RESULTS)/5_4_eco.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/tile/clock_spread.tcl || { rm -f $@; exit 1; }

# Final database, report and GDS, from the database after the ECO
$(eval $(call tile_stamp,final,$(TILE_RESULTS)/5_4_eco.odb $(TILE_SCRIPTS),Finishing,$(TILE_DONT_USE)))
$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final.md5
	cp $(TILE_RESULTS)/5_4_eco.sdc $(TILE_RESULTS)/5_route.sdc
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds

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

# Views for the top level
# LEF and Liberty come from the final database, one corner in each session,
# and each file is renamed into place once written, so the top never reads
# a half-written view. TILE_VIEW_ODB may name an earlier database.
TILE_VIEW_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_VIEW_SPEF ?= $(if $(filter $(TILE_RESULTS)/6_final.odb,$(TILE_VIEW_ODB)),$(TILE_RESULTS)/6_final.spef)
$(eval $(call tile_stamp,views,$(TILE_VIEW_ODB) $(TILE_SDC) flow/tile/abstract.tcl $(TILE_RESULTS)/6_final.gds,Views,$(TILE_DONT_USE)))
$(TILE_ABSTRACT)/qrd_tile.lef: $(TILE_STAMPS)/views.md5
	mkdir -p $(TILE_ABSTRACT)
	for corner in slow fast typ; do \
	  $(TILE_FLOW) run RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    TILE_ODB=$(TILE_VIEW_ODB) TILE_SPEF=$(TILE_VIEW_SPEF) TILE_ABSTRACT=$(TILE_ABSTRACT) \
	    RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl || exit 1; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_ABSTRACT)/.qrd_tile.gds.part
	mv $(TILE_ABSTRACT)/.qrd_tile.gds.part $(TILE_ABSTRACT)/qrd_tile.gds

# Layout pictures of the placed and the routed tile
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
TILE_PICTURE_LEFS = $(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

tile-picture: $(TILE_WORK)/qrd_tile_placed.png
$(TILE_WORK)/qrd_tile_placed.png: $(TILE_RESULTS)/3_place.odb flow/lib/layout_picture.py
	$(TILE_FLOW) 3_place.odb.def
	PICTURE_DEF=$(TILE_RESULTS)/3_place.odb.def PICTURE_FILE=$@ PICTURE_LEFS="$(TILE_PICTURE_LEFS)" \
	  timeout 10m klayout -zz -r flow/lib/layout_picture.py

tile-picture-final: $(TILE_WORK)/qrd_tile_routed.png
$(TILE_WORK)/qrd_tile_routed.png: $(TILE_RESULTS)/6_final.gds flow/lib/layout_picture.py
	PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_LEFS="$(TILE_PICTURE_LEFS)" \
	  PICTURE_LAYERS="M1 M2 M3 M4 M5 M6" timeout 10m klayout -zz -r flow/lib/layout_picture.py
