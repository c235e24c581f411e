# Scoria-QRD

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. A 4x4 array of one hardened tile
(`qrd_tile`, placed 16 times) factors 4-column complex matrices at one row per
cycle, one matrix every 12 cycles. A control strip along the north edge of the
top (`qrd_top`) holds the AXI4-Lite registers, the sequencer, the
block-exponent normalizer, the input skew and output deskew, and eight SRAM
banks. In QR mode it returns R and sigma R^-H of [H; sigma I]; in Cholesky
mode, R and R^-H of a Gram matrix.

<img src="runs/pictures/r06_qrd_top_placed.png" width="360" alt="qrd_top placed: the strip with its eight banks above the 4x4 tile grid">

The placed top (run r06): the strip with its banks along the north edge, the
16 tiles below on a 113.808 um pitch, and the M8/M9 supply mesh.

**Status.** Not signed off. The design is placed at full size at both levels
(runs r05 and r06, commit 997dae1), and CI passes on a clean checkout
(commit f6f490b, 18 min 47 s). The scripts for the next stages are committed
while they are being brought up: the tile's clock tree, global and detailed
route, ECO and per-corner views (`flow/tile`), the top's scan stitching,
H-tree and routing (`flow/top`), flat timing, the clock-tree and channel checks
(`scripts`). The layout scripts have no recorded result yet, so no layout
figure below comes from them. RTL is not frozen.

Verification beyond CI, on the bench and RTL of 3a064b2:

| Check | Result |
|---|---|
| Coverage (`signoff run --only coverage`) | top 99.57% of lines, 98.87% of branches; tile 99.65% and 99.34% (not yet in CI) |
| Mutants, rerun on this bench | 26 of 30 caught, control draw 95%, the same survivors as in runs/README.rst |
| Four-state reset simulation (`make verify-fourstate`, review finding R5) | PASS in about 13 s. It failed, as it must, on a scratch copy with a register left without reset |
| Scan shift (`make verify-scan-tile`, `make verify-scan-top`) | PASS on netlists written from layout runs in progress (tile after its clock tree, top after placement): four tile chains of 1128 and 1129 flops, eight column loops and four strip chains, every bit shifted through. It failed on a copy with one scan input moved |

The four-state simulation replaces the two stateless adder modules by sum
models in its own build, because Icarus took longer than five minutes to
elaborate them for 16 tiles. A sum can only spread unknown bits, never hide
one.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in `func` with 5% OCV and 31 ps setup
uncertainty, after placement with ideal clocks. Top-level figures rest on the
tile's placed abstract and on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | tile WNS -1.49 ps (TNS -5.26 ps), top WNS +124.9 ps, placed | r05, r06 at 997dae1 |
| AXI4-Lite clock | 491.52 MHz, synchronous | timed with the core clock in the same runs, no miss | r06 |
| Throughput | one matrix every 12 cycles | 12.00 cycles (`FIGURE matrix_interval_cycles`, workload run) | bench at 997dae1 |
| Bit-exact function | every output equal to the model | 12 of 12 bench runs pass at INTERLEAVE 6 | bench at 997dae1 |
| Hold, 8 ps uncertainty, FF | no miss | open: tile -60.3 ps (budgeted inter-tile window), top -11.9 ps (bank data pins), before the tree | r05, r06 |
| Port budgets | issue and matrix view 407 / 458 ps, AXI 1,119 ps | in the SDC; `signoff run --early` runs in CI | CI |
| Insertion delay | at most 595 ps | not measured (no clock tree yet) | open |
| Skew | 100 ps | not measured | open |
| Tile cells | about 26,000 (ceiling 52,000) | 40,493 at INTERLEAVE 6 (47,384 at the first synthesis, INTERLEAVE 8) | r05, r01 |
| Top's own cells | about 14,000 (ceiling 28,000) | 24,001 | r06 |
| Tile utilization | 58% | 53.7% placed, before tree and hold buffers | r05 |
| SLVT share | at most 28% a level | tile 6.7%, top 4.0% | r05, r06 |
| Outline | strip over a 4x4 grid, channels at most 8 um | tile 105.84 um square, channels 7.968 um, die 457.488 x 509.76 um | r06 |
| Pin sides | register-file ports and clocks north, AXI west | held by `scripts/check_top_floorplan.tcl` (PASS) | r06 |
| Tile-to-tile nets | straight, at most 1.5 channel widths (12 um) | pins face each other across 7.968 um channels, all 2,736 nets straight (floorplan check) | r06 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | set in the flow and checked on the placed designs; no routing yet | r05, r06 |
| IR drop | 3% (1.0% tile, 2.0% top) | not measured | open |

The tile and the top's own logic are above the plan's cell estimates; the
interleave depth moves the tile by only about 170 cells a context, so it is set
to 6, the value nearest the estimate (runs/r01). Nothing was cut or padded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `qrd_pkg`, the tile (`rtl/tile`), the strip (`rtl/top`), wrappers (`rtl/common`) and the SRAM models (`rtl/models`) |
| `model/` | the bit-exact reference model and its numerical check |
| `tests/` | `gen_cases.py` and the cases it writes (`tests/cases`), the four-state reset simulation (`tests/fourstate`) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and each level's setup, floorplan, pins, power grid, clock and placement scripts |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, flow logs) |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records with layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 with NumPy.

## Test command

    .ci/run

It runs `make ci`: the model check and the cases' regeneration check, the
testbench through `signoff run --only lock,design,bench` at both levels, the
mutant check at the top (`signoff run --only mutants`), the
tile flow through global placement with the own checks, the tile through
detailed placement and its abstract, the top through placement with its
floorplan check and `signoff run --early` at both levels. The four-state and
scan-shift simulations are not in CI (see Status). The mutant check reads the
whole design in Yosys, which takes about 32 GB of memory: CI needs a machine
with about 40 GB free. `make tile-place tile-abstract top-place` rebuilds both placed
levels; `make tile-picture top-picture` draws them.

## Closed and open

Closed: specification, interface and review table (`doc/`); reference model
and cases; full RTL at INTERLEAVE 6; testbench with twelve passing runs;
constraints by mode; both levels placed at full size; the mutant check in CI
(26 of 30 caught, 86.7% against 85%, control draw 95%, at 0dba567 and in the
CI run of f6f490b; survivors in runs/README.rst).

Open: clock trees, hold repair, a recorded run of the top's scan stitching
(it passed the scan-shift simulation on a run in progress), routing, GDS, tile views from the routed tile, IR
drop, flat timing over all 16 tiles, coverage in CI, RTL freeze, and the full `signoff run` at both levels.
Hold at both levels misses before the tree, and both levels are above the
plan's cell estimates.
