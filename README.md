# Scoria-QRD

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. A 4x4 array of one hardened tile
(`qrd_tile`, placed 16 times) factors 4-column complex matrices at one row per
cycle, one matrix every 12 cycles. A control strip along the north edge of the
top (`qrd_top`) holds the AXI4-Lite registers, the sequencer, the
block-exponent normalizer, the input skew and output deskew, and eight SRAM
banks. In QR mode it returns R and sigma R^-H of [H; sigma I]; in Cholesky
mode, R and R^-H of a Gram matrix.

<img src="runs/pictures/r38_qrd_top_routed.png" width="360" alt="qrd_top routed: the strip with its eight banks above the 4x4 tile grid">

The routed top of release 1.1 (run r38, which the release run r39
repeated): the strip with its banks along the north edge, the 16 tiles below
on a 111.312 um pitch, and the M5 to M7 wiring.

**Status.** Release 1.1 rests on commit 08b35c2 and is signed off: its
release run r39 (`runs/r39_release.rst`) rebuilt both levels from a clean
checkout, ended in SIGNOFF PASS in release mode at both levels, reproduced
the closure run r38 to the figure and passed every own check (section
Release 1.1 below). It keeps release 1.0's function and limits on a die of
224,604 um2 (1.0: 233,209 um2). Release 1.0 rests on commit ff5718b (section
Release 1.0). The figures in the table below are release 1.1's.

Main has moved on from 08b35c2 (section After release 1.1): corrections to
the specification and interface, three fixes that change the RTL, the
reference model, the cases and the constraints, and the flow changes that
their layouts (r40 to r43) asked for. Run r43 built both levels of main
from a clean clone on an empty `build/`: the tile of 07ade8d and the top of
51cce45 on it. The tile ended in SIGNOFF PASS. The top's `clocks` check,
which r42 failed at four output port registers, passed: port window 36.0,
35.0 and 35.6 ps at SS, TT and FF (at most 50.9), clock-pin slew 29.3 ps at
TT (at most 60). Its first sign-off lost its `rtl` and `mutants` checks to memory (26 checks passed); run again with swap, the top's sign-off ended SIGNOFF PASS. Every own check passed, so main is signed off at both levels; its RTL is not yet released. The figures of r41 to r43 are in the section
After release 1.1 and in `runs/r40_r41_closure.rst`,
`runs/r42_closure.rst` and `runs/r43_closure.rst`.

## Targets and measured results

Figures come from the signoff command on the routed databases (extracted
parasitics, propagated clocks, slow, typical and fast corners) unless the
row says otherwise. SRAM timing rests on typical-only views, so the top's
paths through the banks are estimates. They are release 1.1's: the closure
run r38 (`runs/r38_closure.rst`) and the release run r39
(`runs/r39_release.rst`), which rebuilt both levels from a clean checkout of
08b35c2 and gave the same figures in every row that it measures. Release
1.0's are in `runs/r24_release.rst` and the before-and-after table of
`runs/r38_closure.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | tile setup +14.4 ps at SS (sign-off PASS); top +31.2 ps at SS (sign-off PASS); flat over all 16 tiles (own check) +17.7 ps at SS in `func` (+129.3 ps across tiles), +2,434.6 ps in `shift` | r38, r39 |
| AXI4-Lite clock | 491.52 MHz, synchronous | timed with `clk` as related clocks; `crossings` PASS at the top | r38, r39 |
| Hold, 8 ps uncertainty | no miss at any corner | tile +4.4 ps at FF (PASS); top +6.2 ps at FF in both modes; flat at FF (own check) +4.4 ps in both modes, +28.5 ps across tiles (PASS) | r38, r39 |
| Tile hold budget | counted once between tiles (30 ps window) | 1,211 hold buffers in the tile, margins by class (release 1.0: 3,335) | r33, r38, r39 |
| Throughput | one matrix every 12 cycles | 12.00 cycles (`bench_matrix_interval_cycles`, goal at most 12) | r38, r39 |
| Bit-exact function | every output equal to the model | 12 of 12 bench runs; gate-level simulation of the final netlists PASS at both levels | r38, r39 |
| Insertion delay | at most 595 ps | over both levels (own clock-tree check, both modes): `clk` 477.2 to 553.7 ps at SS, 373.0 to 439.5 ps at TT, 317.0 to 382.1 ps at FF; `axi_clk` 521.5 to 534.7 ps at SS | r38, r39 |
| Skew | 100 ps over every register of a clock | `clk` 76.5 ps at SS, 66.4 ps at TT, 65.1 ps at FF over 77,843 registers; `axi_clk` 13.2 ps at SS (own check PASS) | r38, r39 |
| Port-register clock window | the top's port registers within 5% of the period (50.9 ps) of their mean (sign-off limit) | 35.2 ps at SS, 34.0 ps at TT, 34.3 ps at FF (`clocks` PASS) | r38, r39 |
| Tile clock-pin spread | 15 ps | 9.4 ps at SS, 10.2 ps at TT, 11.4 ps at FF (own check PASS) | r38, r39 |
| Tile clock spread | within release 1.0's 38.6 ps at SS, which the top's skew budget counts on | 37.8 ps after the trim of three leaf buffers (own check PASS) | r38, r39 |
| Clock-pin slew | at most 60 ps at TT | tile 26.9 ps; top 53.7 ps (PASS), on a leaf of the output port's gated clock; worst register clock pin 57.3 ps at SS (own check) | r38, r39 |
| Signal slew | at most 320 ps | tile PASS; top PASS (`electrical`) | r38, r39 |
| IR drop | 1.0% tile, 2.0% top | tile 0.38%; top 1.72% on VDD, 1.74% on VSS (PASS) | r38, r39 |
| Tile cells | about 26,000 (ceiling 52,000) | 40,353 synthesized, 41,251 in the final layout (own SLVT count) | r38 |
| Top's own cells | about 14,000 (ceiling 28,000) | 24,001 synthesized, 31,784 without taps in the final layout (own SLVT count), the 24 macros aside; `size` PASS | r38, r39 |
| Tile utilization | 58% | 56.2% (own check PASS) | r38, r39 |
| SLVT share | at most 28% a level | tile 5.5%, top 6.7% (own checks) | r38, r39 |
| Outline | strip over a 4x4 grid, channels at most 8 um; die at most 234,000 um2, and 225,000 um2 for release 1.1 (goals) | channels 5.472 um, pitch 111.312 um, die 450.144 x 498.96 um = 224,604 um2 (`goals` PASS) | r38, r39 |
| Tile-to-tile nets | straight, at most 1.5 channel widths | all 2,736 straight, at most 5.568 um long (own check PASS); 424 strip-to-tile nets at most 3.453 um | r38, r39 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | `routing` PASS at both levels | r38, r39 |
| Power | (reported) | tile 24.08 mW, top 455.6 mW on the workload (sign-off `power`) | r38, r39 |
| Coverage | 90% of lines and branches | `coverage` PASS at both levels in the sign-off runs | r38, r39 |
| Mutants | 85% caught | top 26 of 30 (86.7%) and 19 of 20 (95%) in the control draw, within r39's sign-off and in r38's run of the check alone; the full draw's 4 survivors need values no input reaches or a context bit that is always 0, and the control draw's one survivor is equivalent at the ports (`runs/README.rst`); tile PASS | r38, r39 |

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
`signoff run --early`. Up to eight jobs run side by side: the mutant check,
the bench and coverage in two lanes (top, and tile with the result-order
check), and the flow, whose top synthesis runs beside the tile's placement.
The mutant check reads the whole design in Yosys, which takes about 33 GB of
memory, so CI needs a machine with about 43 GB free.

`make signoff` rebuilds both levels to GDS from the committed files (each
stage reruns only when the content of its inputs changed), writes the tile's
views, runs `signoff run` on both levels and the own checks beside the
top's (`make signoff-checks`: flat timing, the clock tree, the channel rule,
the SLVT shares, the tile's outline, utilization and clock spread, the scan
flush of both final netlists and the four-state reset run). The runs of the tables used
`NUM_CORES=10` for the tile and `TOP_CORES=12` for the top; results repeat at
a fixed thread count. `make handoff HANDOFF_RUN='tile r39, top r39'`
collects the hand-off views of both levels in `build/handoff`, with a
manifest, the constraints of both modes as read on the final layouts, and
the insertion-delay table of `scripts/insertion_delay.tcl`
(*Scoria-QRD integration notes*, Clocks and insertion delay). In the
release run (r24, 10 threads for the tile, 12 for the top) the tile took 83
min from synthesis to its views, its sign-off 33 min beside the top's build
(`SIGNOFF_TILE_JOBS=3`), the top 92 min from synthesis to GDS (47 min of it
in detailed routing), the top's sign-off 63 min (its DRC check the longest)
and the own checks 135 min one after another, 6 h 13 min in all. In the
closure run r38 the own checks ran beside the top's sign-off and ended 31
min after it. In the release run of 1.1 (r39) the tile took 94 min from
synthesis to its views and the top 88 min from synthesis to GDS; the top's
sign-off at `SIGNOFF_JOBS=8` took 80 min, with the own checks beside it
from its 21st minute, and `make signoff` took 5 h 04 min in all. The
top's sign-off reads the design in two Yosys sessions at once (39 GB
resident on r39): give it about 80 GB of memory and swap, and run nothing
else beside it.

## Closed and open

Closed: specification, interface, integration notes and review table
(`doc/`); reference model and cases; full RTL at INTERLEAVE 6, frozen; the
testbench with twelve passing runs; constraints by mode, with the tile's
hold budget counted once between tiles (review R17); scan stitching at both
levels; clock trees at both levels, with a leaf driver beside each SRAM's
clock pin and the strip's port registers within the port window; routing
and GDS at both levels, every tile-to-tile crossing straight; the tile's
views, one corner a session; sign-off of the tile (r18) and of the top (r23); flat
timing over the 16 tiles; the clock-tree check with the SRAM clock pins; the
channel rule; the tile's utilization; the scan flush of both final netlists;
the four-state reset simulation; coverage and mutants in CI; the hand-off
(`make handoff`); the release runs r24 (release 1.0) and r39 (release 1.1)
of `make signoff` on a clean checkout, each of which reproduced its closure
runs and passed sign-off in release mode at both levels and every own
check; release 1.1's die of 224,604 um2; since release 1.1, the three
fixes' tests (each seen to fail before its fix); main's tile with the
fixes laid out and signed off (r41, and again in r43 after the comment fix
in its constraints) with every own check of the tile; main's top laid out
to GDS in r43 with its routing clean and its port registers within the
window (`clocks` PASS), and signed off (r43).

Open: the top ECO's routed repair (hold buffers with an incremental route)
is off by default. On a copy of r19 it inserted 32 hold buffers (hold -5.7
to +5.0 ps at FF), but the installed OpenROAD found no access point for a
scan-enable pin of an untouched net (DRT-1231) and, with that net's wires
removed, ended its 64 iterations with 4 markers on it
(`runs/r24_release.rst`). Threshold and leaf swaps on the routed database
stand in; they closed r23's last hold miss. The SRAMs have only a typical view, so the top's paths
through the banks, its IR drop and power are estimates. Open since release
1.1: the top's
hold margins by class and the rise of its hold buffers on the output lanes'
paths (hold +6.1 ps at FF on r43); the top's sign-off, which needs more
memory than a 47 GB machine has: without swap, r43's first run lost its
`rtl` and `mutants` reads to the kernel; electromigration, which no check
covers.

## Release 1.0

Release 1.0 rests on commit ff5718b. Its release run (r24,
`runs/r24_release.rst`) is `make signoff NUM_CORES=10 TOP_CORES=12
SIGNOFF_JOBS=10 SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--release` on a clean
checkout with an empty `build/`, 6 h 13 min from synthesis to the last
own check. Verdicts:

| Part | Verdict |
|---|---|
| tile, `signoff run signoff/qrd_tile.toml --release` | SIGNOFF PASS, 26 passed, `record` 17 of 17; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults |
| top, `signoff run signoff/qrd_top.toml --release` | SIGNOFF PASS, 29 passed, `record` 17 of 17; not applicable: lock, frozen, antenna, rebuilt, faults |
| own checks: flat timing (`func`, `shift`; SS, FF) | PASS, figures as r23's |
| own checks: clock tree (both modes, SS, TT, FF) | PASS, figures as r23's |
| own checks: channel rule, SLVT shares, tile outline and utilization | PASS, figures as r18's and r23's |
| own checks: scan flush of both final netlists, four-state reset run | PASS (tile 4 chains, top 12 chains, 256 shifts each) |
| `make signoff` | exit status 0, 6 h 13 min |
| limits against the lock (`signoff lock`, in the project) | LOCK PASS, 0 of 2 files missing or changed |

`lock` is not applicable in the release checkout: the signoff command
compares the locked limits only where it finds them beside a checkout, and
found none beside this one. The release
run reproduced the closure runs (tile r18, top r23) exactly, so their
records, the hand-off views (`make handoff HANDOFF_RUN='tile r18, top
r23'`) and the integration notes hold for the release. Open at the release:
the ECO's routed repair (off by default) and the SRAMs' typical-only views (estimates, listed in the
integration notes).

## Release 1.1

Release 1.1 (area recovery) rests on commit 08b35c2. Its release run (r39,
`runs/r39_release.rst`) is `make signoff NUM_CORES=10 TOP_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--release` on a clean
checkout with an empty `build/`, 5 h 04 min from synthesis to the last own
check. Its target was a die of at most 225,000 um2, a goal in
`signoff/qrd_top.toml`, with every other limit as in 1.0. Verdicts:

| Part | Verdict |
|---|---|
| tile, `signoff run signoff/qrd_tile.toml --release` | SIGNOFF PASS, 26 passed, `record` 17 of 17; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults |
| top, `signoff run signoff/qrd_top.toml --release` | SIGNOFF PASS, 29 passed, `record` 17 of 17, `goals` 3 of 3; not applicable: lock, frozen, antenna, rebuilt, faults |
| own checks: flat timing (`func`, `shift`; SS, FF) | PASS, figures as r38's |
| own checks: clock tree (both modes, SS, TT, FF) | PASS, figures as r38's |
| own checks: channel rule, SLVT shares, tile outline, utilization and clock spread | PASS: 2,736 crossings straight, longest 5.568 um; SLVT 6.7% top, 5.5% tile; utilization 56.2%; spread 37.8 ps |
| own checks: scan flush of both final netlists, four-state reset run | PASS (tile 4 chains, top 12 chains, 256 shifts each) |
| `make signoff` | no part failed, 5 h 04 min |
| limits against the lock (`signoff lock`, in the project) | LOCK PASS, 0 of 2 files missing or changed |

As for 1.0, `lock` is not applicable in the release checkout. The hand-off
(`make handoff HANDOFF_RUN='tile r39, top r39'`) was built from the release
run's results, and the integration notes' insertion-delay table is its
table. The SRAMs' typical-only views stay estimates.

Runs r25 to r33 are recorded in
`runs/r25_r33_area.rst`, r34 to r36 in `runs/r34_r36_top.rst`, r37 in
`runs/r37_top.rst` and r38 in `runs/r38_closure.rst`. r38 is the closure
run: `make signoff NUM_CORES=10 TOP_CORES=12 SIGNOFF_JOBS=10
SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--record` on a clean clone with an empty
`build/`, of e883f6a with the tile's clock spread trim and the own checks'
scripts of 1eab32f applied. The release commit's flow differs from what r38 ran only in
comments, message IDs, the ECO recipe's removal of its database when the
trim fails and one more own check (the tile's clock spread, which r38's
figures were read against by hand). The figures below are r38's unless the
row names another run.

| Item | State |
|---|---|
| 1. hold buffers by class | `make hold-buffers-tile`, `-top` (`scripts/hold_buffers.tcl`, seen to fail on a missing SPEF, a database without hold buffers, unannotated drivers and an unparsed line). Release 1.0 (r25, a rebuild of ff5718b that reproduced r18 and r23): tile 3,335 buffers, 243.1 um2 (2,181 on scan paths, 1,022 from input ports, 125 on delay lines, 7 on pipeline stages; 1,593 there only for the 15 ps margin); top 4,440, 323.8 um2 |
| 2. fixes at the cause | Tile: chains stitched again by clock leaf after the tree, hold margins by class from the measured loss (5 ps inside the tile, 15 ps on port paths and clock-gate enables): 1,211 hold buffers, 88.3 um2 (r33, which r38's tile repeats to the figure; port inputs 1,023, delay lines 55, scan paths 133); cells and taps 6,038.3 um2, 56.2% (r18: 57.6%). Its clock spread at SS after a trim of three leaf buffers' flavor: 37.8 ps (r18: 38.6 ps, r33: 39.1 ps), port skew 23.1 ps (r18: 22.7 ps). Top: not done. It keeps 15 ps for every class, since its register paths lose up to 16.7 ps at the 95th percentile (r37); its scan paths lose 3.2 ps, and 378 of their 838 buffers serve only the margin. r37's top holds 5,030 hold buffers (366.8 um2), 590 more than release 1.0, the rise on the output lanes' paths to the output port's registers (1,216 against 558), which the strip's tree clocks 30 ps or more apart; r38's flow inserted 4,938, 3,305 at the clock stage and 1,633 at global route (not classified) |
| 3. outline | 5.472 um channels with the released tile: die 450.144 x 498.96 um = 224,604 um2 (`goals` PASS on r38). The 103.68 um tile was set aside by measurement (r32's 6,024.1 um2 would be 58.45% of its core). 5.568 um channels would give the same die and were not tried |
| 4. targets | r38, sign-off: tile setup +14.4 ps at SS, hold +4.4 ps at FF; top setup +31.2 ps, hold +6.2 ps; port registers 35.2 ps at SS (at most 50.9); IR top 1.72% (VDD) and 1.74% (VSS), tile 0.38%; power tile 24.08 mW (1.0: 24.32), top 455.6 mW (1.0: 459.8). Own checks: flat timing `func` FF hold +4.4 ps (+28.5 ps across tiles), SS hold +26.6 ps, SS setup +17.7 ps, `shift` likewise; `clk` 477.2 to 553.7 ps at SS, skew 76.5 ps (66.4 at TT, 65.1 at FF), tile clock pins 9.4 ps apart at SS; channels (2,736 crossings straight, longest 5.568 um); SLVT 6.7% top, 5.5% tile; tile utilization 56.2%; tile clock spread 37.8 ps; scan flush and four-state PASS |
| 5. review | R18 to R21, the review of the changed floorplan and clock sections (R22 to R28), and a review of the power grid, channel blockages and insertion-delay count (R29 to R47, with R48), each with its cover, in *Scoria-QRD design review* |
| 6. findings of the 1.0 reading | TT clock-pin slew 53.7 ps on r38 (r23: 55.3 ps, r37: 33.7 ps), again on a leaf of the output port's gated clock, and 57.3 ps at SS (own clock-tree check, which now reports it); not worked on. The insertion-delay script counts the wire into each tile (r25: the tiles' registers 8.0 to 15.5 ps later at SS). `TOP_ECO_REPAIR`'s comment names its trial (r19). CI: 1,613 s at the last landing; a clean clone's flow lane alone took 1,397 s here beside r38 (tile synthesis to placement, then the top's floorplan and placement, one after another). The layout lane sets CI's time and the mutant check (about 23 min) runs beside it, so CI stays near 25 min; not brought back to 20 |
| 7. rebuild and release | r38 (closure, `--record`, 3 h 05 min from the tile's ECO stage): tile SIGNOFF PASS (25 checks); top SIGNOFF FAIL, 27 checks passed and the mutant check killed for memory 340 s in (r24 and r37 passed it at the same `-j 10`), and the mutant check run again alone passed (26 of 30 caught, 86.7%; control draw 19 of 20; 814 s); every own check PASS. r39, the release run of 08b35c2 (above): SIGNOFF PASS in release mode at both levels, r38's figures reproduced, every own check PASS; the hand-off and the integration notes' insertion-delay table from it |

## After release 1.1

Main holds these changes after 08b35c2. Run r40 (commit 7365a53) was the
first layout of the three fixes and missed sign-off at the top; r41
(5ee630b) signed off the tile and was stopped in the top's detailed
routing; r42 (c2c97af) routed the top and failed its sign-off on `clocks`
at four output port registers. r43 is the layout of main: on a clean clone
with an empty `build/`, `make tile-final tile-views NUM_CORES=14` at
07ade8d, then `make signoff-tile SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record`
beside `make top-final NUM_CORES=14 TOP_CORES=14` at 51cce45 (the top's
first try at e1ee5c3 was stopped in detailed routing and the stamps reran
it from the clock stage), then `make signoff-top-checks NUM_CORES=14
TOP_CORES=14 SIGNOFF_JOBS=10 SIGNOFF_CHECKS_JOBS=2 SIGNOFF_RECORD=--record`
and, for the two checks that the first sign-off lost for memory, the top's
sign-off again with swap (`signoff run signoff/qrd_top.toml -j 6 --record
--out build/signoff/top_rerun`). Commit 51cce45 holds every file that r43
ran; the commits after it change documents only. r40 and r41 are recorded
in `runs/r40_r41_closure.rst`, r42 in `runs/r42_closure.rst`, r43 in
`runs/r43_closure.rst`.

| Change | State |
|---|---|
| Documents: the interleave depth's range (6 to 10, since at 11 and 12 the output banks hold two group slots, too few for the matrix rate), the banks' drain rate after a stall, and the timing of counter reads, the last group of a short batch, STATUS bits 1 and 2, the issue queue, back-to-back AXI requests, ERROR_CLEAR and the reset edges | in the specification and interface; figures checked by reading the RTL and by simulation at D = 6 to 12 |
| QR rotations: c is formed from a stored root mantissa with 18 bits of precision and its shift, so that each rotation is unitary to the table's precision. With c formed from the integer r, a column whose leading entries are a few LSB lost or gained energy (one such matrix gave r_22 = 28,288 for 34,641) | specification, model, RTL (`qrd_diagonal`, 168 more flops a tile) and every case; a new case (`small_leading`, in the `special` run) and a model check of 480 matrices with small leading entries, each seen to fail before the fix; bench, coverage, four-state and result-order runs pass on RTL |
| AXI: `s_axi_bvalid` and `s_axi_rvalid` are gated by `axi_rst_n` at the pins, so both are low at every edge that sees the reset low | RTL, constraints (a bound of one AXI period from `axi_rst_n` to both pins in `func`), documents; an assertion in the bench and a directed reset in `reset_axi`, seen to fail before the fix; the four-state run checks both valids from time 0 |
| Scan enable: timed in `shift` like any other input, to every scan flop and clock gate of the strip and the 16 tiles, and bounded by the shift period in the flow | constraints, flow, documents; the flat timing check now fails where a scan-enable pin has no timed path from `scan_en`, as it did on r39 with r39's constraints (0 of 78,633 pins); with the new ones on r39's layout: +22.8 ps of setup at SS (flat) and +42.6 ps (sign-off) |
| Tile constraints: the comment on Neighbour budgets says that the top times the scan enable in `shift` against the shift period and holds it constant in `func` (3af7019; it said both modes held it) | the tile's stamps hash the file, so r43 rebuilt the tile: every flow and sign-off figure as r41's, SIGNOFF PASS |
| Tile clock spread trim: a swap that moves the earliest register to another leaf is kept while the spread grows by less than a 0.5 ps tie, and the best spread seen is written (e88e995) | r40's trim stopped at 42.4 ps (38.6 allowed) on two leaves 0.1 ps apart; r41: 47.3 to 37.6 ps in 25 swaps; after the trim, setup +20.07 and hold +25.00 ps slow, +89.30 and +3.91 ps fast (the flow's figures) |
| Top ECO: setup misses under 3 ps mended by threshold flavor, kept only where hold at FF keeps its margin (25f6978) | r40 missed setup by 5.0 ps at one endpoint; on a copy of r40's routed top: one swap, -5.0 to +18.8 ps |
| Top global route: long branch nets of the strip's clock trees on a rule of their own, `clk_branch_rule`: three times the minimum width on M6 and M7, twice the spacing on M4 to M7 (3dcf46f, then 40a208e) | r40's port registers were 54.5 ps from the mean at FF (50.9 allowed). r41 gave the 32 nets the H-tree's rule, wide on M4 and M5 too, and its detailed routing kept 105 rectangle-only markers on M4 and M5 after four iterations; routed alone, those nets kept 12 markers at their BUFx16f drivers' pins. r42 with the new rule: detailed routing clean in 95 min, but the port window back at r40's figures (below) |
| Top report: the port-window line leaves out the scan ports, as sign-off's `func` mode does (1bb6ae1) | 633 registers on r42's global routes (the old line: 5,619) |
| Top global route: a register that its own leaf's wire leaves late (more than 15 um from its leaf buffer and more than 10 ps after that leaf's mean at SS) hangs on the nearest leaf of the same source and polarity that is at least 5 um nearer and at least 10 ps earlier, after the flow's global route and repair, and only the nets whose loads changed are routed again; a register stays where a path into it would keep under 10 ps of setup at SS or a path from it under 10 ps of hold at FF (`flow/top/route_rehang.tcl` and `clock_rehang_registers`, 51cce45; the clock stage runs the same rule on placement parasitics) | r42 failed `clocks` at `mvo_addr[1]` to `[4]`, 22.7 to 27.2 um from their leaf. On r43's global routes `mvo_addr[2]` and `[4]` moved to `clk_clone24` and `[1]` and `[3]` stayed for hold; the port registers came to -26.5 to +45.3 ps at SS and -15.7 to +36.8 ps at FF from the `clk` registers' mean (r42: up to +73.1 and +60.8 ps) |
| The ECO's port-register move after routing (cbe6e1b), whose route of two clock nets on r42's routed top did not converge, is out of the build and CI: `flow/retired/eco_ports.tcl`, which runs only with the ECO stage of c2c97af (`TOP_ECO_PORT_LATE=40`) | the ECO stage is as before cbe6e1b |
| Top stamps: placement, clock tree, global route and ECO also stamp the tile's timing views (5ee630b) | a new tile view now reruns every top stage that times the design |

Results of r43, as this README was written (sign-off figures unless the
row names another source; the record gives the logs):

| Part | Result |
|---|---|
| tile, `signoff run signoff/qrd_tile.toml --record` | SIGNOFF PASS, 25 checks: setup +15.7 ps at SS, hold +4.8 ps at FF, power 24.97 mW, 6,081.7 um2 of cells; every flow and sign-off figure as r41's |
| tile, own checks | PASS: SLVT 8.4% of 41,657 cells, utilization 57.0%, outline and scan targets, clock spread 37.6 ps at SS (at most 38.6), scan flush of its 4 chains (4,681 flops); the four-state run PASS |
| top, layout | global route: the rehang moved `mvo_addr[2]` and `[4]` to `clk_clone24`, port registers -26.5 to +45.3 ps at SS from the `clk` registers' mean (the flow's report); detailed routing clean after 8 iterations (46 min); after the ECO, setup +71.5 ps at SS, hold +1.7 ps at FF (extracted, the ECO's session) |
| top, first `signoff run signoff/qrd_top.toml --record` (`-j 10`, no swap) | SIGNOFF FAIL on `rtl` and `mutants`, whose Yosys reads the kernel killed for memory (exit -9); 26 checks passed, `clocks` (port window 36.0 ps at SS, 35.0 ps at TT, 35.6 ps at FF, at most 50.9; clock-pin slew 29.3 ps at TT, at most 60), `slack` (setup +54.1 ps at SS, hold +6.1 ps at FF), `drc`, `lvs`, `bench` and `gatesim` among them |
| top, `signoff run` again with swap (`-j 6`) | SIGNOFF PASS, every check passed, `rtl` (7 of 7) and `mutants` (2 of 2) among them |
| top, the fixes' paths | AXI valid gate: `axi_rst_n` to `s_axi_bvalid` 196.8 ps at SS, +718.7 ps; to `s_axi_rvalid` 197.0 ps, +718.5 ps. Scan enable in `shift`: least setup slack from `scan_en` +1,706.4 ps at SS, at `u_tile_33/scan_en_in` |
| top, own checks | flat timing over all 16 tiles PASS (`func`: setup +18.9 ps at SS, +215.3 ps across tiles, hold +20.9 ps at SS and +5.2 ps at FF; `shift`: setup +772.0 ps, hold +20.9 and +5.2 ps; all 81,305 scan-enable pins timed from `scan_en`, setup +1,697.8 ps at SS, longest 1,137.9 ps, hold +30.7 ps at SS and +26.8 ps at FF); clock tree PASS in both modes at SS, TT and FF (`clk` over 80,515 registers: 471.9 to 552.7 ps at SS, skew 80.7 ps at SS, 66.1 ps at TT, 66.2 ps at FF; worst register clock-pin slew 33.5 ps at SS; tile clock pins 7.8 ps apart; `axi_clk` skew 13.4 ps); SLVT 6.6% of 32,362 cells PASS; channel rule PASS; the top's scan flush PASS |

`runs/signoff.csv` holds r43's figures at both levels.
