# Own checks of the built layouts: flat timing, clock tree, channels, SLVT share at the top

CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 1h
FLOW_HOME ?= /opt/orfs/flow

# Inputs, by default the final results of both flows and of their sign-off runs
CHECKS_TILE_ODB ?= $(CURDIR)/build/tile/results/asap7/qrd_tile/base/6_final.odb
CHECKS_TOP_ODB ?= $(CURDIR)/build/top_flow/results/asap7/qrd_top/base/6_final.odb
FLAT_TOP ?= $(CURDIR)/build/signoff/top_full
FLAT_TILE ?= $(CURDIR)/build/signoff/tile_full
FLAT_CLOCKS ?= propagated

CHECKS_MODES = func shift
# Setup at SS, hold at SS and FF
CHECKS_FLAT_RUNS = SS:setup SS:hold FF:hold
CHECKS_CLOCK_CORNERS = SS TT FF
CHECKS_INPUTS = $(CHECKS_WORK)/inputs
CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_STA = timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit

.PHONY: check-flat-timing check-clock-tree check-channels check-vt-top checks-selftest
.PHONY: checks-flat-inputs checks-placed-views

# The flows rebuild their results during the day, so every check works on
# a copy.
checks-flat-inputs:
	rm -rf $(CHECKS_INPUTS)/flat_top $(CHECKS_INPUTS)/flat_tile
	for level in top tile; do \
	  source=$$([ $$level = top ] && echo $(FLAT_TOP) || echo $(FLAT_TILE)); \
	  mkdir -p $(CHECKS_INPUTS)/flat_$$level/layout $(CHECKS_INPUTS)/flat_$$level/parasitics && \
	  cp $$source/layout/final.v $(CHECKS_INPUTS)/flat_$$level/layout/ && \
	  cp $$source/parasitics/SS.spef $$source/parasitics/TT.spef $$source/parasitics/FF.spef $(CHECKS_INPUTS)/flat_$$level/parasitics/ || exit 1; \
	done

# One session for each mode, corner and check, so that make -j runs them side by
# side. A session that fails leaves its status behind, every session runs, and
# the summary target fails after reading them all.
FLAT_SESSIONS = $(foreach mode,$(CHECKS_MODES),$(foreach run,$(CHECKS_FLAT_RUNS),$(mode)_$(subst :,_,$(run))))
CLOCK_SESSIONS = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CLOCK_CORNERS),$(mode)_$(corner)))

check-flat-timing: $(addprefix check-flat-,$(FLAT_SESSIONS))
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  grep -E '^(flat|FAIL|PASS)' $(CHECKS_WORK)/flat/$$session.log; \
	  [ "$$(cat $(CHECKS_WORK)/flat/$$session.status)" = 0 ] || status=1; \
	done; \
	exit $$status

check-flat-%: checks-flat-inputs
	mkdir -p $(CHECKS_WORK)/flat
	rm -f $(CHECKS_WORK)/flat/$*.status
	session=$*; mode=$${session%%_*}; rest=$${session#*_}; corner=$${rest%_*}; check=$${rest#*_}; \
	FLAT_TOP=$(CHECKS_INPUTS)/flat_top FLAT_TILE=$(CHECKS_INPUTS)/flat_tile FLAT_MODE=$$mode \
	FLAT_CORNER=$$corner FLAT_CHECK=$$check FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_THREADS=$(CHECKS_THREADS) \
	FLAT_REPORTS=$(CHECKS_WORK)/flat \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_WORK)/flat/$*.log 2>&1; \
	echo $$? > $(CHECKS_WORK)/flat/$*.status

check-clock-tree: $(addprefix check-clock-,$(CLOCK_SESSIONS))
	status=0; \
	for session in $(CLOCK_SESSIONS); do \
	  grep -E '^(clk|axi_clk|Tile clock|FAIL|PASS)' $(CHECKS_WORK)/clock/$$session.log; \
	  [ "$$(cat $(CHECKS_WORK)/clock/$$session.status)" = 0 ] || status=1; \
	done; \
	exit $$status

check-clock-%: checks-flat-inputs
	mkdir -p $(CHECKS_WORK)/clock
	rm -f $(CHECKS_WORK)/clock/$*.status
	session=$*; mode=$${session%_*}; corner=$${session#*_}; \
	FLAT_TOP=$(CHECKS_INPUTS)/flat_top FLAT_TILE=$(CHECKS_INPUTS)/flat_tile FLAT_MODE=$$mode \
	FLAT_CORNER=$$corner FLAT_THREADS=$(CHECKS_THREADS) FLAT_REPORTS=$(CHECKS_WORK)/clock \
	  $(CHECKS_STA) scripts/clock_tree_check.tcl > $(CHECKS_WORK)/clock/$*.log 2>&1; \
	echo $$? > $(CHECKS_WORK)/clock/$*.status

check-channels:
	mkdir -p $(CHECKS_INPUTS)
	cp $(CHECKS_TOP_ODB) $(CHECKS_INPUTS)/top_channels.odb
	CHANNEL_ODB=$(CHECKS_INPUTS)/top_channels.odb CHANNEL_REPORT=$(CHECKS_WORK)/channels.rpt \
	  $(CHECKS_OPENROAD) scripts/channel_check.tcl \
	  2>&1 | tee $(CHECKS_WORK)/channels.log

check-vt-top:
	mkdir -p $(CHECKS_INPUTS)
	cp $(CHECKS_TOP_ODB) $(CHECKS_INPUTS)/top_vt.odb
	TILE_ODB=$(CHECKS_INPUTS)/top_vt.odb $(CHECKS_OPENROAD) scripts/tile_vt_share.tcl \
	  2>&1 | tee $(CHECKS_WORK)/vt_top.log

# Netlists and estimated parasitics of unrouted databases, laid out as a
# sign-off run's folder, for flat timing and the clock tree check before
# routing: FLAT_TOP=$(CHECKS_WORK)/placed/top FLAT_TILE=$(CHECKS_WORK)/placed/tile.
# Before the top's clock tree is built, FLAT_CLOCKS=ideal.
CHECKS_PLACED_TILE_ODB ?= $(CURDIR)/build/tile/results/asap7/qrd_tile/base/4_cts.odb
CHECKS_PLACED_TOP_ODB ?= $(CURDIR)/build/top_flow/results/asap7/qrd_top/base/3_place.odb
CHECKS_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECKS_LIB)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
CHECKS_TOP_LIBS = $(CHECKS_SLOW_LIBS) $(CHECKS_LIB)/fakeram_256x64.lib $(CHECKS_LIB)/fakeram7_128x64.lib \
  $(CURDIR)/build/tile/abstract/qrd_tile_slow.lib

checks-placed-views:
	mkdir -p $(CHECKS_INPUTS)
	cp $(CHECKS_PLACED_TILE_ODB) $(CHECKS_INPUTS)/placed_tile.odb
	cp $(CHECKS_PLACED_TOP_ODB) $(CHECKS_INPUTS)/placed_top.odb
	VIEW_ODB=$(CHECKS_INPUTS)/placed_tile.odb VIEW_OUT=$(CHECKS_WORK)/placed/tile VIEW_LIBS="$(CHECKS_SLOW_LIBS)" \
	  VIEW_RC=flow/tile/setup.tcl FLOW_HOME=$(FLOW_HOME) $(CHECKS_OPENROAD) scripts/selftest/placed_views.tcl \
	  > $(CHECKS_WORK)/placed_tile.log 2>&1
	VIEW_ODB=$(CHECKS_INPUTS)/placed_top.odb VIEW_OUT=$(CHECKS_WORK)/placed/top VIEW_LIBS="$(CHECKS_TOP_LIBS)" \
	  VIEW_RC=flow/top/setup.tcl FLOW_HOME=$(FLOW_HOME) $(CHECKS_OPENROAD) scripts/selftest/placed_views.tcl \
	  > $(CHECKS_WORK)/placed_top.log 2>&1

# Self-test: each own check on inputs that must pass and on copies with a
# planned fault that must fail
# The good inputs are the placed databases: when the checks were written the
# final ones missed the tile's utilization target and the channel rule, so
# they could not show that a check passes what meets its target.
CHECKS_SELFTEST_TILE_ODB ?= $(CURDIR)/build/tile/results/asap7/qrd_tile/base/3_place.odb
CHECKS_SELFTEST_TOP_ODB ?= $(CURDIR)/build/top_flow/results/asap7/qrd_top/base/3_place.odb
checks-selftest:
	SELFTEST_WORK=$(CHECKS_WORK)/selftest SELFTEST_TILE_ODB=$(CHECKS_SELFTEST_TILE_ODB) SELFTEST_TOP_ODB=$(CHECKS_SELFTEST_TOP_ODB) \
	SELFTEST_FLAT_TOP=$(FLAT_TOP) SELFTEST_FLAT_TILE=$(FLAT_TILE) SELFTEST_FLAT_CLOCKS=$(FLAT_CLOCKS) \
	SELFTEST_TILE_VIEW_LOG=$(TILE_WORK)/logs/asap7/qrd_tile/base/abstract_slow.log \
	SELFTEST_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
	SELFTEST_MAKE="$(MAKE) --no-print-directory -C $(CURDIR)" \
	  timeout 3h scripts/selftest/run.sh

# The tile's floorplan check reads the flow's settings, so it runs in the
# flow's environment, with its log under the self-test's folder.
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_TILE_ODB)
.PHONY: checks-tile-floorplan
checks-tile-floorplan:
	$(TILE_FLOW) WORK_HOME=$(CHECKS_WORK)/selftest/tile_flow NUM_CORES=$(CHECKS_THREADS) \
	  run RUN_LOG_NAME_STEM=check_floorplan TILE_ODB=$(CHECKS_FLOORPLAN_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/tile_floorplan_check.tcl

# Hold buffers by class on a routed database, at FF with the flow's own
# constraints, and the hold that endpoints lose from the global route's
# estimate to the extracted wires. The estimate step writes each endpoint's
# slack, which the loss step reads.
HOLD_WORK ?= $(CHECKS_WORK)/hold
HOLD_TILE_RESULTS ?= $(CURDIR)/build/tile/results/asap7/qrd_tile/base
HOLD_TILE_ODB ?= $(HOLD_TILE_RESULTS)/6_final.odb
HOLD_TILE_SPEF ?= $(HOLD_TILE_RESULTS)/6_final.spef
HOLD_TILE_GRT_ODB ?= $(HOLD_TILE_RESULTS)/5_1_grt.odb
HOLD_TILE_OUT ?= $(HOLD_WORK)/tile
HOLD_TOP_RESULTS ?= $(CURDIR)/build/top_flow/results/asap7/qrd_top/base
HOLD_TOP_ODB ?= $(HOLD_TOP_RESULTS)/6_final.odb
HOLD_TOP_SPEF ?= $(HOLD_TOP_RESULTS)/6_final.spef
HOLD_TOP_GRT_ODB ?= $(HOLD_TOP_RESULTS)/5_1_grt.odb
HOLD_TOP_OUT ?= $(HOLD_WORK)/top
HOLD_TILE_VIEWS ?= $(TOP_TILE_VIEWS)

HOLD_TILE_RUN = $(TILE_FLOW) WORK_HOME=$(HOLD_TILE_OUT)/flow NUM_CORES=$(CHECKS_THREADS) CORNERS=fast \
  run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl HOLD_SDC=$(CURDIR)/$(TILE_SDC) HOLD_OUT=$(HOLD_TILE_OUT)
HOLD_TOP_RUN = $(TOP_ORFS) WORK_HOME=$(HOLD_TOP_OUT)/flow QRD_TILE_DIR=$(HOLD_TILE_VIEWS) \
  NUM_CORES=$(CHECKS_THREADS) CORNERS=fast \
  run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl HOLD_SDC=$(TOP_FLOW_DIR)/flow.sdc HOLD_OUT=$(HOLD_TOP_OUT)

.PHONY: hold-buffers-tile hold-buffers-top hold-loss-tile hold-loss-top

hold-buffers-tile:
	$(HOLD_TILE_RUN) RUN_LOG_NAME_STEM=hold_buffers HOLD_STEP=buffers \
	  HOLD_ODB=$(HOLD_TILE_ODB) HOLD_SPEF=$(HOLD_TILE_SPEF)

hold-buffers-top:
	$(HOLD_TOP_RUN) RUN_LOG_NAME_STEM=hold_buffers HOLD_STEP=buffers \
	  HOLD_ODB=$(HOLD_TOP_ODB) HOLD_SPEF=$(HOLD_TOP_SPEF)

hold-loss-tile:
	rm -f $(HOLD_TILE_OUT)/hold_estimate.txt
	$(HOLD_TILE_RUN) RUN_LOG_NAME_STEM=hold_estimate HOLD_STEP=estimate HOLD_ODB=$(HOLD_TILE_GRT_ODB)
	$(HOLD_TILE_RUN) RUN_LOG_NAME_STEM=hold_loss HOLD_STEP=loss \
	  HOLD_ODB=$(HOLD_TILE_ODB) HOLD_SPEF=$(HOLD_TILE_SPEF)

hold-loss-top:
	rm -f $(HOLD_TOP_OUT)/hold_estimate.txt
	$(HOLD_TOP_RUN) RUN_LOG_NAME_STEM=hold_estimate HOLD_STEP=estimate HOLD_ODB=$(HOLD_TOP_GRT_ODB)
	$(HOLD_TOP_RUN) RUN_LOG_NAME_STEM=hold_loss HOLD_STEP=loss \
	  HOLD_ODB=$(HOLD_TOP_ODB) HOLD_SPEF=$(HOLD_TOP_SPEF)
