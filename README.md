# Scoria-QRD

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. A 4x4 array of one hardened tile
(`qrd_tile`, placed 16 times) factors 4-column complex matrices at one row per
cycle, one matrix every 12 cycles. A control strip along the north edge of the
top (`qrd_top`) holds the AXI4-Lite registers, the sequencer, the
block-exponent normalizer, the input skew and output deskew, and eight SRAM
banks. In QR mode it returns R and sigma R^-H of [H; sigma I]; in Cholesky
mode, R and R^-H of a Gram matrix.

<img src="runs/pictures/r16_qrd_top_routed.png" width="360" alt="qrd_top routed: the strip with its eight banks above the 4x4 tile grid">

The routed top (run r16): the strip with its banks along the north edge, the
16 tiles below on a 113.808 um pitch, and the M5 to M7 wiring.

**Status.** Both levels are signed off by the `signoff` command. The tile: `signoff run` on the
routed tile (run r09, commit 76a960c, recorded in `runs/signoff.csv`) ends in
SIGNOFF PASS. The top, routed to GDS against the routed tile's views (run
r16, commit bc4ffae): `signoff run` with every check (recorded in
`runs/signoff.csv`) ends in SIGNOFF PASS with 29 checks passed. Three of the
project's own checks still fail on r16 and are open in `signoff/pending`
with their causes: flat timing over the 16 tiles (port budgets at the strip's
matrix-view ports, by up to 10.4 ps; the crossings between tiles pass), the
tile's utilization and the channel rule. The RTL is frozen
(`runs/rtl_freeze.rst`). CI passed on a clean checkout of 12fcc49 (21 min
45 s); the commits after it change documents and the texts of open items.

## Targets and measured results

Figures come from the signoff command on the routed databases (extracted
parasitics, propagated clocks, slow, typical and fast corners) unless the
row says otherwise. SRAM timing rests on typical-only views, so the top's
paths through the banks are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | tile setup +13.5 ps at SS (sign-off PASS); top +24.5 ps at SS (sign-off PASS); flat over all 16 tiles (own check) -2.3 ps at SS in `func` at one input port's budget (FAIL, open; across tiles +142.9 ps), +2,387.4 ps in `shift` | r09 at 76a960c; r16 at bc4ffae |
| AXI4-Lite clock | 491.52 MHz, synchronous | timed with `clk` as related clocks; `crossings` PASS at the top | r16 |
| Hold, 8 ps uncertainty | no miss at any corner | tile +5.2 ps at FF (PASS); top +5.1 ps at FF in `func` and +21.5 ps at SS in `shift` (sign-off PASS); flat at FF (own check): -10.4 ps in `func` and -5.7 ps in `shift` at output ports' budgets (FAIL, open), +26.2 ps across tiles | r09, r16 |
| Throughput | one matrix every 12 cycles | 12.00 cycles (`bench_matrix_interval_cycles`, goal at most 12) | r09 sign-off bench |
| Bit-exact function | every output equal to the model | 12 of 12 bench runs; gate-level simulation of the final netlists PASS at both levels | r09, r16 |
| Insertion delay | at most 595 ps | tile 235 ps (sign-off); over both levels (own clock-tree check, `func` and `shift`): `clk` 444.9 to 543.6 ps at SS and 296.9 to 396.1 ps at FF, `axi_clk` 496.2 to 508.8 ps at SS | r09, r16 |
| Skew | 100 ps over every register of a clock | tile 39.8 ps (sign-off); over both levels: `clk` 98.7 ps at SS and 99.2 ps at FF over 77,843 registers, `axi_clk` 12.5 ps (own check PASS) | r09, r16 |
| Port-register clock window | the top's port registers within 5% of the period (50.9 ps) of their mean (sign-off limit) | 34.4 ps at SS, 36.0 at TT, 38.5 at FF (PASS; r14 59.0 ps at SS) | r16 |
| Tile clock-pin spread | 15 ps | 10.0 ps at SS, 14.7 ps at FF (own check PASS) | r16 |
| Clock-pin slew | at most 60 ps at TT | tile 26.8 ps; top 35.5 ps (PASS; r13 had 65.0 ps on 4 pins, r12 95.1 ps on 26) | r09, r16 |
| Signal slew | at most 320 ps | tile PASS; top PASS, worst 300.7 ps | r09, r16 |
| IR drop | 1.0% tile, 2.0% top | tile 0.40%; top 1.84% on VDD, 1.92% on VSS (PASS) | r09, r16 |
| Tile cells | about 26,000 (ceiling 52,000) | 40,353 synthesized, 44,297 placed | r09 |
| Top's own cells | about 14,000 (ceiling 28,000) | 31,776 cells without taps at r16's final (own SLVT count), the 24 macros aside; `size` PASS (22,491 cells, buffers and ties aside) | r16 |
| Tile utilization | 58% | 58.2% (own check FAIL, 0.2 points over) | r09 |
| SLVT share | at most 28% a level | tile 5.2%, top 6.3% (own checks) | r09, r16 |
| Outline | strip over a 4x4 grid, channels at most 8 um | tile 105.84 um square, channels 7.968 um, die 457.488 x 509.76 um | r16 |
| Tile-to-tile nets | straight, at most 1.5 channel widths | all 2,736 at most 8.688 um long; 203 jog 0.096 to 0.336 um; 263 strip-to-tile nets up to 154.3 um (own check FAIL) | r16 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | `routing` PASS at both levels | r09, r16 |
| Power | (reported) | tile 24.4 mW, top 460.9 mW on the workload (sign-off `power`) | r09, r16 |
| Coverage | 90% of lines and branches | tile 99.65% / 99.34%, top 99.57% / 98.87% | r09, r16, CI |
| Mutants | 85% caught | top 26 of 30 (86.7%) in the sign-off runs of r13, r14 and r16, and the check passed in the clean-checkout CI run of f80b133; its 4 survivors need values no input reaches or a context bit that is always 0, and the control draw's one survivor is equivalent at the ports (`runs/README.rst`); tile 90%, control 100% | r13, CI, r09 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `qrd_pkg`, the tile (`rtl/tile`), the strip (`rtl/top`), wrappers (`rtl/common`) and the SRAM models (`rtl/models`) |
| `model/` | the bit-exact reference model and its numerical check |
| `tests/` | `gen_cases.py` and its cases (`tests/cases`), the four-state reset simulation (`tests/fourstate`), the result-order check (`tests/order`), the scan flush (`tests/scan`) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and each level's floorplan, pins, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, utilization, flat timing, clock tree, channel crossings |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records with layout pictures, `signoff.csv` and the RTL freeze |

## Tools

The project needs the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 with NumPy.

## Test command

    .ci/run

It runs `make ci`: the model check, which must also fail on each of the
model's deliberate faults, and the cases' regeneration check; the testbench
through `signoff run --only lock,design,bench` at both levels, then
`signoff run --only coverage` at both levels, then the result-order check
(`make verify-order`: the bench with a checker bound into the slot tracker,
whose `mixed_modes` run must show Cholesky results overtaking a QR group and
landing in their own slots); the mutant check at the
top (`signoff run --only mutants`); the tile flow through placement with the
own checks and `signoff run --early`, the tile's views of its placed
database, and the top through placement with its floorplan check and
`signoff run --early`. The mutant check reads the whole design in Yosys,
which takes about 32 GB of memory, so CI needs a machine with about 40 GB
free.

`make signoff` rebuilds both levels to GDS from the committed files (each
stage reruns only when the content of its inputs changed), writes the tile's
views, runs `signoff run` on both levels and then the own checks
(`make signoff-checks`). `make handoff` collects GDS, LEF, Liberty, netlist,
SPEF and SDC of both levels in `build/handoff`. The top's rebuild from
synthesis to GDS took 1 h 15 min on 12 threads in run r12, 43 min of it in
detailed routing; a sign-off run of the top took 48 min on 10 (its DRC
check the longest, 47 min).

## Closed and open

Closed: specification, interface and review table (`doc/`); reference model
and cases; full RTL at INTERLEAVE 6, now frozen; the testbench with twelve
passing runs; constraints by mode; scan stitching at both levels, with a scan
flush of both final netlists; clock trees at both levels; routing and GDS at
both levels; the tile's views, one corner a session; sign-off of both levels
(SIGNOFF PASS: the tile at r09, the top at r16); the review cases R13 to R16,
each shown by a check that fails on a design or model without the rule
(`runs/review_cases.rst`); the four-state reset simulation (`make
verify-fourstate`); coverage and mutants in CI.

Open, with their causes in `signoff/pending` and the run records
(`runs/r14_r16_top.rst`): flat timing over the 16 tiles (`make
check-flat-timing`) on r16, which fails at the strip's port budgets (func
setup -2.3 ps at `mvo_ready`, func hold -10.4 ps at 85 `mvo_data` outputs,
shift hold -5.7 ps at 13) while every path across tiles passes; the tile's
utilization (58.2% against 58%); the channel rule, with tile-to-tile nets
that jog on their M4 crossings and strip-to-tile nets longer than 1.5
channel widths. The top's ECO can only swap threshold flavors, since its
detailed route re-routes every net.
