# Scoria-QRD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := tile-place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
STAGE_TIMEOUT ?= 3h

# Array tile and top level
include flow/tile/tile.mk
include flow/top/top.mk

# Verification beyond the bench, and the own checks of the built layouts
-include tests/verify.mk
-include scripts/checks.mk

# Landing checks (the README's test command runs .ci/run, which runs make ci)
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-verify ci-model ci-bench ci-mutants ci-fourstate ci-tile-early ci-tile-views ci-flow
.PHONY: ci-bench-top ci-bench-tile ci-verify-top ci-verify-tile ci-top-synth

# Sign-off of both levels: each is rebuilt to GDS from committed files (the
# stage stamps rerun only what changed), the tile's views are written and the
# top is built on them, then the signoff command runs on each level and the
# own checks run on the results, beside the top's sign-off. The tile's sign-off needs only the tile, so
# it runs beside the top's build, with SIGNOFF_TILE_JOBS jobs (NUM_CORES or
# TOP_CORES plus these should not exceed the machine's cores). Every part
# runs, and the target fails at the end if any part failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv; SIGNOFF_RECORD=--release
# runs the release mode on both levels.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 3
SIGNOFF_RECORD ?=
.PHONY: signoff signoff-tile signoff-top signoff-checks handoff

signoff-tile: tile-final tile-views
	signoff run signoff/qrd_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tile_full \
	  2>&1 | tee $(SIGNOFF_OUT)/tile_full.log

signoff-top: top-final
	signoff run signoff/qrd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_full \
	  2>&1 | tee $(SIGNOFF_OUT)/top_full.log

# The own checks run side by side, CHECKS_JOBS at a time (release 1.0's run
# r24 took 135 min for them one after another). Each flat timing or clock tree
# session holds one copy of both netlists and their parasitics; -k runs every
# check, and the target fails if any failed.
CHECKS_JOBS ?= 4
OWN_CHECKS = check-flat-timing check-clock-tree check-channels check-vt-top check-tile-final verify-scan-top verify-fourstate
signoff-checks:
	$(MAKE) --no-print-directory -k -j $(CHECKS_JOBS) $(OWN_CHECKS) || \
	  { echo "own checks: FAIL (see the lines above for the checks that failed)"; exit 1; }

# Own checks of the routed tile: SLVT share, outline and utilization, and
# the clock spread that its slow view's session logged
.PHONY: check-tile-final
check-tile-final: $(TILE_RESULTS)/6_final.gds $(TILE_ABSTRACT)/qrd_tile.lef
	$(TILE_CHECK)=check_vt_final TILE_ODB=$(TILE_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/scripts/tile_vt_share.tcl
	$(TILE_CHECK)=check_floorplan_final TILE_ODB=$(TILE_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/scripts/tile_floorplan_check.tcl
	python3 scripts/tile_clock_spread.py $(TILE_WORK)/logs/asap7/qrd_tile/base/abstract_slow.log

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory tile-final tile-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-tile top-final SIGNOFF_JOBS=$(SIGNOFF_TILE_JOBS) || status=1; \
	$(MAKE) --no-print-directory signoff-top-checks || status=1; \
	exit $$status

# The top's sign-off with the own checks beside it
# The flat timing and clock-tree checks read the top's netlist and parasitics
# from its sign-off run (build/signoff/top_full), which writes them in its first
# minutes and then spends an hour on the rest, drc the last (r24 and r35). Its first
# twenty minutes hold its peak of memory (on r24, two Yosys reads of the whole design,
# of 18 GB each, and four Verilator builds): on r37, three own checks started at its
# parasitics check (93 s) took the machine to 48 GB of memory and 25 GB of swap
# within two minutes, and were stopped. The own checks therefore start once the
# run's log shows its rtl check (1,329 s on r35), or once the run has ended or
# SIGNOFF_CHECKS_WAIT seconds have passed (their inputs may then be missing or
# stale, and they fail), with SIGNOFF_CHECKS_JOBS of them at a time.
SIGNOFF_CHECKS_WAIT ?= 3600
SIGNOFF_CHECKS_JOBS ?= 2
.PHONY: signoff-top-checks
signoff-top-checks: top-final
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/top_full.log
	status=0; \
	$(MAKE) --no-print-directory signoff-top & top=$$!; \
	waited=0; \
	until grep -qE '^(PASS|FAIL|OPEN)[[:space:]]+rtl[[:space:]]' $(SIGNOFF_OUT)/top_full.log 2>/dev/null; do \
	  if ! kill -0 $$top 2>/dev/null || [ $$waited -ge $(SIGNOFF_CHECKS_WAIT) ]; then \
	    echo "own checks: the top's sign-off shows no rtl check after $$waited s; the checks run on what is there"; \
	    break; \
	  fi; \
	  sleep 10; waited=$$((waited + 10)); \
	done; \
	$(MAKE) --no-print-directory signoff-checks CHECKS_JOBS=$(SIGNOFF_CHECKS_JOBS) || status=1; \
	wait $$top || status=1; \
	exit $$status

# Hand-off views of both levels, with the clock insertion delay
include flow/handoff.mk

# The model check must also fail on each of the model's deliberate faults
ci-model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --check
	@faults=$$(cd model && python3 -c 'import qrd_model; print(*qrd_model.BREAKS)') && [ -n "$$faults" ] || \
	  { echo "model check: no list of deliberate faults"; exit 1; }; \
	for fault in $$faults; do \
	  out=$$(python3 model/check_model.py --break $$fault 2>&1); status=$$?; \
	  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q '^model check FAILED in [1-9]'; then \
	    echo "model check FAIL: on the model broken on $$fault it exits $$status without failing a check"; \
	    exit 1; fi; \
	  echo "model check fails, as it must, on the model broken on $$fault"; \
	done

ci-bench: ci-bench-top ci-bench-tile

ci-bench-top:
	signoff run signoff/qrd_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_bench

ci-bench-tile:
	signoff run signoff/qrd_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_tile_bench

ci-mutants:
	signoff run signoff/qrd_top.toml --only mutants --out $(SIGNOFF_OUT)/ci_top_mutants

ci-fourstate:
	tests/fourstate/run.sh build/fourstate

ci-tile-early: ci-tile
	signoff run signoff/qrd_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_tile_early

# CI times the top against views of the placed tile, so that it never waits
# for the tile's routing. Each corner has its own session, so that they run
# side by side.
CI_TILE_VIEWS = ci-tile-view-slow ci-tile-view-fast ci-tile-view-typ
.PHONY: $(CI_TILE_VIEWS)
ci-tile-views: tile-place $(CI_TILE_VIEWS)

$(CI_TILE_VIEWS): ci-tile-view-%: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_ABSTRACT)
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=ci_abstract_$* CORNERS=$* \
	  TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SPEF= TILE_ABSTRACT=$(TILE_ABSTRACT) \
	  RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl

# The top's synthesis knows the tile only as a black box, by the names of its
# pins, and its stamp leaves the tile's views out. So CI synthesizes the top
# on views of the tile's floorplan, beside the tile's placement, in a folder
# of its own; the top's floorplan reads the views of the placed tile. (The
# top's placement on the floorplan's views stops in the resizer, RSZ-2008 on
# u_tile_23/scan_en_out, so it waits for the placed tile's views.)
TILE_SYNTH_VIEWS = $(TILE_WORK)/synth_views
CI_SYNTH_VIEWS = ci-tile-synth-view-slow ci-tile-synth-view-fast
.PHONY: $(CI_SYNTH_VIEWS)

$(CI_SYNTH_VIEWS): ci-tile-synth-view-%: $(TILE_RESULTS)/2_floorplan.odb
	mkdir -p $(TILE_SYNTH_VIEWS)
	$(TILE_FLOW) run RUN_LOG_NAME_STEM=ci_synth_view_$* CORNERS=$* \
	  TILE_ODB=$(TILE_RESULTS)/2_floorplan.odb TILE_SPEF= TILE_ABSTRACT=$(TILE_SYNTH_VIEWS) \
	  RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl

ci-top-synth: $(CI_SYNTH_VIEWS)
	$(MAKE) --no-print-directory top-synth TILE_VIEW_SOURCE=$(TILE_SYNTH_VIEWS) \
	  TOP_TILE_VIEWS=$(TOP_WORK)/synth_tile_views

# The tile's early sign-off and own checks run beside its placement, and the
# top's synthesis beside both
ci-flow: ci-tile-early ci-tile-views ci-top-synth
	$(MAKE) --no-print-directory ci-top-early

# The bench, coverage and the result-order check run in two lanes of one
# simulation at a time, so that CI's memory stays within that of the mutant
# check (about 32 GB) plus two simulations and the layout stages.
ci-verify: ci-verify-top ci-verify-tile

ci-verify-top:
	$(MAKE) --no-print-directory ci-bench-top
	$(MAKE) --no-print-directory ci-coverage-top

ci-verify-tile:
	$(MAKE) --no-print-directory ci-bench-tile
	$(MAKE) --no-print-directory ci-coverage-tile
	$(MAKE) --no-print-directory verify-order

# Up to eight jobs: the mutant check, the two verification lanes, and the
# tile's placement beside its checks, its early sign-off and the top's
# synthesis
ci:
	$(MAKE) --no-print-directory -k -j 8 ci-model ci-verify ci-mutants ci-flow
