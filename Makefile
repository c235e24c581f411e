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

.PHONY: ci ci-model ci-bench ci-mutants ci-fourstate ci-tile-early ci-tile-views ci-flow

ci-model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --check

ci-bench:
	signoff run signoff/qrd_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_bench
	signoff run signoff/qrd_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_tile_bench

ci-mutants:
	signoff run signoff/qrd_top.toml --only mutants --out $(SIGNOFF_OUT)/ci_top_mutants

ci-fourstate:
	tests/fourstate/run.sh build/fourstate

ci-tile-early: ci-tile
	signoff run signoff/qrd_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_tile_early

# CI times the top against views of the placed tile, so that it never waits
# for the tile's routing
ci-tile-views: tile-place
	mkdir -p $(TILE_ABSTRACT)
	for corner in slow fast typ; do \
	  $(TILE_FLOW) run RUN_LOG_NAME_STEM=ci_abstract_$$corner CORNERS=$$corner \
	    TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SPEF= TILE_ABSTRACT=$(TILE_ABSTRACT) \
	    RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl || exit 1; \
	done

ci-flow: ci-tile-early
	$(MAKE) --no-print-directory ci-tile-views
	$(MAKE) --no-print-directory ci-top-early

ci:
	$(MAKE) --no-print-directory -k -j 4 ci-model ci-bench ci-mutants ci-flow
