# Scoria-QRD

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. A 4x4 array of one hardened tile
(`qrd_tile`, placed 16 times) factors 4-column complex matrices at one row per
cycle, one matrix every 12 cycles. A control strip along the north edge of the
top (`qrd_top`) holds the AXI4-Lite registers, the sequencer, the
block-exponent normalizer, the input skew and output deskew, and eight SRAM
banks. In QR mode it returns R and sigma R^-H of [H; sigma I]; in Cholesky
mode, R and R^-H of a Gram matrix.

<img src="runs/pictures/r19_qrd_top_routed.png" width="360" alt="qrd_top routed: the strip with its eight banks above the 4x4 tile grid">

The routed top (run r19): the strip with its banks along the north edge, the
16 tiles below on a 113.808 um pitch, and the M5 to M7 wiring.

**Status.** The design is not signed off. The tile is: `signoff run` on the
routed tile (run r18, tile files of commit 03b9ef6, sign-off configuration of 9e2bfc4, recorded in `runs/signoff.csv`) ends in SIGNOFF PASS
with 26 checks passed. The top, rebuilt from synthesis on r18's views (run
r19, commit 87cd15e with the ECO default of 6d3212b), ends in SIGNOFF FAIL
with 28 checks passed: `clocks` fails by 0.5 ps on the clk port registers'
window at FF (51.36 ps against 50.86 ps, three input-writer registers on one
stretched clock net). Flat timing over the 16 tiles, the clock tree with the
SRAM clock pins, the tile's utilization, the SLVT share, the four-state reset
simulation and the scan flush of both final netlists pass on r18 and r19; the channel rule
fails on 6 of 2,736 tile-to-tile nets, which bend by 0.096 um. Both misses
are open in `signoff/pending` with their causes. The RTL is frozen
(`runs/rtl_freeze.rst`). CI passed on a clean checkout of 9c4aca6 (21 min
8 s); the commits after it change documents and records only.

## Targets and measured results

Figures come from the signoff command on the routed databases (extracted
parasitics, propagated clocks, slow, typical and fast corners) unless the
row says otherwise. SRAM timing rests on typical-only views, so the top's
paths through the banks are estimates. Tile figures are from run r18, top
figures from run r19 (`runs/r17_r19_closure.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | tile setup +19.1 ps at SS (sign-off PASS); top +27.2 ps at SS; flat over all 16 tiles (own check) +18.0 ps at SS in `func` (+244.1 ps across tiles), +2,432.7 ps in `shift` | r18, r19 |
| AXI4-Lite clock | 491.52 MHz, synchronous | timed with `clk` as related clocks; `crossings` PASS at the top | r19 |
| Hold, 8 ps uncertainty | no miss at any corner | tile +4.8 ps at FF (PASS); top +5.4 ps at FF in `func` and +18.8 ps at SS in `shift`; flat at FF (own check) +5.4 ps in both modes, +20.6 ps across tiles (PASS) | r18, r19 |
| Tile hold budget | counted once between tiles (30 ps window) | 3,335 hold buffers in the tile (r09, padded at both ends: 4,255) | r18 |
| Throughput | one matrix every 12 cycles | 12.00 cycles (`bench_matrix_interval_cycles`, goal at most 12) | r19 sign-off bench |
| Bit-exact function | every output equal to the model | 12 of 12 bench runs; gate-level simulation of the final netlists PASS at both levels | r18, r19 |
| Insertion delay | at most 595 ps | over both levels (own clock-tree check, both modes): `clk` 470.6 to 562.6 ps at SS, 369.2 to 452.9 ps at TT, 314.6 to 397.9 ps at FF; `axi_clk` 520.9 to 534.1 ps at SS | r19 |
| Skew | 100 ps over every register of a clock | `clk` 92.0 ps at SS, 83.7 ps at TT, 83.3 ps at FF over 77,843 registers; `axi_clk` 13.3 ps (own check PASS) | r19 |
| Port-register clock window | the top's port registers within 5% of the period (50.9 ps) of their mean (sign-off limit) | 48.7 ps at SS, 49.9 ps at TT, 51.4 ps at FF (FAIL at FF, open) | r19 |
| Tile clock-pin spread | 15 ps | 6.1 ps at SS, 6.7 ps at TT, 7.5 ps at FF (own check PASS) | r19 |
| Clock-pin slew | at most 60 ps at TT | tile 27.1 ps; top 40.6 ps (PASS); SRAM clock pins at most 17.8 ps at TT and 22.9 ps at SS (own check; r16 177.9 ps) | r18, r19 |
| Signal slew | at most 320 ps | tile PASS, worst 256.7 ps; top PASS, worst 281.5 ps | r18, r19 |
| IR drop | 1.0% tile, 2.0% top | tile 0.40%; top 1.84% on VDD, 1.92% on VSS (PASS) | r18, r19 |
| Tile cells | about 26,000 (ceiling 52,000) | 40,353 synthesized, 43,376 in the final layout (own SLVT count) | r18 |
| Top's own cells | about 14,000 (ceiling 28,000) | 31,762 cells without taps in the final layout (own SLVT count), the 24 macros aside; `size` PASS (22,491 cells, buffers and ties aside) | r19 |
| Tile utilization | 58% | 57.6% (own check PASS; r09 58.2%) | r18 |
| SLVT share | at most 28% a level | tile 5.2%, top 6.9% (own checks) | r18, r19 |
| Outline | strip over a 4x4 grid, channels at most 8 um; die at most 234,000 um2 (goal) | tile 105.84 um square, channels 7.968 um, die 457.488 x 509.76 um = 233,209 um2 (`goals` PASS) | r19 |
| Tile-to-tile nets | straight, at most 1.5 channel widths | all 2,736 at most 8.592 um long; 6 bend by 0.096 um (own check FAIL, r16: 203); 424 strip-to-tile nets at most 3.621 um (r16: 263 over 11.952 um) | r19 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | `routing` PASS at both levels | r18, r19 |
| Power | (reported) | tile 24.3 mW, top 460.1 mW on the workload (sign-off `power`) | r18, r19 |
| Coverage | 90% of lines and branches | `coverage` PASS at both levels in the sign-off runs and in CI | r18, r19, CI |
| Mutants | 85% caught | top 26 of 30 (86.7%) in the sign-off run of r19 and in CI; its 4 survivors need values no input reaches or a context bit that is always 0, and the control draw's one survivor is equivalent at the ports (`runs/README.rst`); tile PASS | r19, CI, r18 |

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
(`make signoff-checks`). `make handoff HANDOFF_RUN='tile r18, top r19'`
collects the hand-off views of both levels in `build/handoff`, with a
manifest and the insertion-delay table of `scripts/insertion_delay.tcl`
(`doc/integration.rst`). On 10 to 12 threads the tile took 1 h 16 min from
synthesis to its views (r18) and the top 1 h 35 min from synthesis to GDS
(r19, 42 min of it in detailed routing, 35 min in the ECO's stopped route); a
sign-off run took 31 min for the tile and 62 min for the top (its DRC check
the longest).

## Closed and open

Closed: specification, interface, integration notes and review table
(`doc/`); reference model and cases; full RTL at INTERLEAVE 6, now frozen;
the testbench with twelve passing runs; constraints by mode, with the tile's
hold budget counted once between tiles (review R17); scan stitching at both
levels; clock trees at both levels, with a leaf driver beside each SRAM's
clock pin; routing and GDS at both levels; the tile's views, one corner a
session; sign-off of the tile (SIGNOFF PASS at r18); flat timing over the 16
tiles in both modes at SS and FF; the clock tree check with the SRAM clock
pins; the tile's utilization; the strip-to-tile nets of the channel rule;
the scan flush of both final netlists (r18, r19); the review cases R13 to
R16 (`runs/review_cases.rst`); the four-state reset simulation; coverage
and mutants in CI; the hand-off target.

Open, with their causes in `signoff/pending` and `runs/r17_r19_closure.rst`:
the top's sign-off (`clocks`, the port-register window at FF by 0.5 ps on
r19); six tile-to-tile nets that bend by 0.096 um. The top's ECO can insert hold buffers and
route the opened nets incrementally, but on r19 that route stopped with
DRT-1231 at a pin of an untouched net, so the stage swaps threshold flavors
only by default. The 1.0 release run has not been made.
