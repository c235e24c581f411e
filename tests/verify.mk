# Four-state reset run, result-order check and scan flush simulations

VERIFY_WORK ?= build/verify

.PHONY: verify-fourstate verify-order verify-order-naive verify-scan-tile verify-scan-top

verify-fourstate:
	tests/fourstate/run.sh $(VERIFY_WORK)/fourstate

# Results of a Cholesky group overtake those of the QR group before it, and
# each lands in its own group's slot (tests/order/run.sh)
verify-order:
	tests/order/run.sh $(VERIFY_WORK)/order

# The same check on a strip that ignores the results' slot: it must fail
verify-order-naive:
	python3 tests/order/naive_strip.py $(VERIFY_WORK)/order_naive/rtl
	! ORDER_RTL=$(CURDIR)/$(VERIFY_WORK)/order_naive/rtl tests/order/run.sh $(VERIFY_WORK)/order_naive

# Each level's netlist is written from its latest saved database, or from
# SCAN_TILE_ODB or SCAN_TOP_ODB when given (a frozen run's database)
SCAN_TILE_ODB ?=
SCAN_TOP_ODB ?=

verify-scan-tile:
	python3 tests/scan/scan_flush.py tile --build $(VERIFY_WORK)/scan/tile \
	  $(if $(SCAN_TILE_ODB),--odb $(SCAN_TILE_ODB))

# The top simulates each tile as shift registers of the lengths and
# parities that the tile's own flush has just confirmed
verify-scan-top: verify-scan-tile
	python3 tests/scan/scan_flush.py top --build $(VERIFY_WORK)/scan/top \
	  --tile-chains $(VERIFY_WORK)/scan/tile/chains.json \
	  $(if $(SCAN_TOP_ODB),--odb $(SCAN_TOP_ODB))

# Coverage at both levels
# Both levels run even when the first fails, so that CI reports each one.
COVERAGE_CORES ?= $(or $(NUM_CORES),4)

.PHONY: ci-coverage ci-coverage-tile ci-coverage-top

ci-coverage:
	status=0; \
	$(MAKE) --no-print-directory ci-coverage-tile || status=1; \
	$(MAKE) --no-print-directory ci-coverage-top || status=1; \
	exit $$status

ci-coverage-tile:
	signoff run signoff/qrd_tile.toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/ci_tile_coverage

ci-coverage-top:
	signoff run signoff/qrd_top.toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/ci_top_coverage
