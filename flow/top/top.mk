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

TOP_ORFS = TMPDIR=/tmp timeout $(TOP_TIME_LIMIT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-report ci-top-early

top-synth:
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
