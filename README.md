# Scoria-QRD

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. A 4x4 array of one hardened tile
(`qrd_tile`, placed 16 times) factors 4-column complex matrices at one row per
cycle, one matrix every 12 cycles. A control strip along the north edge of the
top (`qrd_top`) holds the AXI4-Lite registers, the sequencer, the
block-exponent normalizer, the input skew and output deskew, and eight SRAM
banks. In QR mode it returns R and sigma R^-H of [H; sigma I]; in Cholesky
mode, R and R^-H of a Gram matrix.

<img src="runs/pictures/r23_qrd_top_routed.png" width="360" alt="qrd_top routed: the strip with its eight banks above the 4x4 tile grid">

The routed top (run r23): the strip with its banks along the north edge, the
16 tiles below on a 113.808 um pitch, and the M5 to M7 wiring.

**Status.** Release 1.0 rests on commit ff5718b and is signed off: its
release run r24 (`runs/r24_release.rst`) rebuilt both levels from a clean
checkout, ended in SIGNOFF PASS in release mode at both levels and passed
every own check (section Release 1.0 below). The figures in the table below
are release 1.0's.

Release 1.1 (area recovery) is in progress on main and is not released.
Its target is a die of at most 225,000 um2, a goal in
`signoff/qrd_top.toml`, with every other limit as in 1.0. On main now: the tile's
scan chains are stitched again leaf by leaf after its clock tree, and its
hold repair takes a margin for each class of path from the hold that the
class lost from the global route's estimate to extraction (5 ps for paths
inside the tile, 15 ps for port paths); the top places the tiles on 5.472 um
channels (pitch 111.312 um, die 450.144 x 498.96 um = 224,604 um2), with an
M7 strap pair down each channel between tile columns, M5 straps at a
5.304 um pitch that reach the channels over the tiles at most 15.9 um apart,
and M4 blockages that keep the channels between tile columns for the
crossings. The top built so (r37, on tile r33) passes sign-off: SIGNOFF PASS,
29 checks, die 224,604 um2, IR drop 1.74%, and every own check. No release
run has been made; section Release 1.1 below gives what has been run and
what has not.

## Targets and measured results

Figures come from the signoff command on the routed databases (extracted
parasitics, propagated clocks, slow, typical and fast corners) unless the
row says otherwise. SRAM timing rests on typical-only views, so the top's
paths through the banks are estimates. Tile figures are from run r18
(`runs/r17_r19_closure.rst`), top figures from run r23
(`runs/r21_r23_top.rst`). The release run r24 (`runs/r24_release.rst`)
rebuilt both from a clean checkout and gave the same figures in every
row that it measures (sign-off at both levels, the own checks); the
column names the closure run and the rows that the release run also
measured carry r24.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | tile setup +19.1 ps at SS (sign-off PASS); top +66.5 ps at SS (sign-off); flat over all 16 tiles (own check) +18.0 ps at SS in `func` (+234.1 ps across tiles), +2,468.7 ps in `shift` | r18, r23, r24 |
| AXI4-Lite clock | 491.52 MHz, synchronous | timed with `clk` as related clocks; `crossings` PASS at the top | r23, r24 |
| Hold, 8 ps uncertainty | no miss at any corner | tile +4.8 ps at FF (PASS); top +5.1 ps at FF in `func` and +24.7 ps at SS in `shift`; flat at FF (own check) +5.1 ps in both modes, +23.1 ps across tiles (PASS) | r18, r23, r24 |
| Tile hold budget | counted once between tiles (30 ps window) | 3,335 hold buffers in the tile (r09, padded at both ends: 4,255) | r18 |
| Throughput | one matrix every 12 cycles | 12.00 cycles (`bench_matrix_interval_cycles`, goal at most 12) | r23 sign-off bench, r24 |
| Bit-exact function | every output equal to the model | 12 of 12 bench runs; gate-level simulation of the final netlists PASS at both levels | r18, r23, r24 |
| Insertion delay | at most 595 ps | over both levels (own clock-tree check, both modes): `clk` 473.5 to 566.6 ps at SS, 382.4 to 451.2 ps at TT, 324.9 to 393.6 ps at FF; `axi_clk` 541.3 to 554.2 ps at SS | r23, r24 |
| Skew | 100 ps over every register of a clock | `clk` 93.0 ps at SS, 68.8 ps at TT, 68.7 ps at FF over 77,843 registers; `axi_clk` 13.0 ps at SS (own check PASS) | r23, r24 |
| Port-register clock window | the top's port registers within 5% of the period (50.9 ps) of their mean (sign-off limit) | 37.3 ps at SS, 37.5 ps at TT, 38.9 ps at FF (`clocks` PASS; r19 failed at FF with 51.4 ps) | r23, r24 |
| Tile clock-pin spread | 15 ps | 5.5 ps at SS, 6.8 ps at TT, 8.4 ps at FF (own check PASS) | r23, r24 |
| Clock-pin slew | at most 60 ps at TT | tile 27.1 ps; top 55.3 ps (PASS); SRAM clock pins at most 16.9 ps at TT and 22.0 ps at SS (own check; r16 177.9 ps) | r18, r23, r24 |
| Signal slew | at most 320 ps | tile PASS; top PASS (`electrical`) | r18, r23, r24 |
| IR drop | 1.0% tile, 2.0% top | tile 0.40%; top 1.84% on VDD, 1.92% on VSS (PASS) | r18, r23, r24 |
| Tile cells | about 26,000 (ceiling 52,000) | 40,353 synthesized, 43,376 in the final layout (own SLVT count) | r18, r24 |
| Top's own cells | about 14,000 (ceiling 28,000) | 31,355 cells without taps in the final layout (own SLVT count), the 24 macros aside; `size` PASS | r23, r24 |
| Tile utilization | 58% | 57.6% (own check PASS; r09 58.2%) | r18, r24 |
| SLVT share | at most 28% a level | tile 5.2%, top 7.0% (own checks) | r18, r23, r24 |
| Outline | strip over a 4x4 grid, channels at most 8 um; die at most 234,000 um2 (goal) | tile 105.84 um square, channels 7.968 um, die 457.488 x 509.76 um = 233,209 um2 (`goals` PASS) | r23, r24 |
| Tile-to-tile nets | straight, at most 1.5 channel widths | all 2,736 straight, at most 8.160 um long (own check PASS; r19 and r21: 6 bent by 0.096 um); 424 strip-to-tile nets at most 3.621 um | r23, r24 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | `routing` PASS at both levels | r18, r23, r24 |
| Power | (reported) | tile 24.3 mW, top 459.8 mW on the workload (sign-off `power`) | r18, r23, r24 |
| Coverage | 90% of lines and branches | `coverage` PASS at both levels in the sign-off runs and in CI | r18, r23, CI, r24 |
| Mutants | 85% caught | top 26 of 30 (86.7%) in the sign-off run of r23 and in CI, 19 of 20 (95%) in the control draw; the full draw's 4 survivors need values no input reaches or a context bit that is always 0, and the control draw's one survivor is equivalent at the ports (`runs/README.rst`); tile PASS | r23, CI, r18, r24 |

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
views, runs `signoff run` on both levels and then the own checks
(`make signoff-checks`: flat timing, the clock tree, the channel rule, the
SLVT shares, the tile's outline and utilization, the scan flush of both final
netlists and the four-state reset run). The runs of the tables used
`NUM_CORES=10` for the tile and `TOP_CORES=12` for the top; results repeat at
a fixed thread count. `make handoff HANDOFF_RUN='tile r18, top r23'`
collects the hand-off views of both levels in `build/handoff`, with a
manifest, the constraints of both modes as read on the final layouts, and
the insertion-delay table of `scripts/insertion_delay.tcl`
(*Scoria-QRD integration notes*, Clocks and insertion delay). In the
release run (r24, 10 threads for the tile, 12 for the top) the tile took 83
min from synthesis to its views, its sign-off 33 min beside the top's build
(`SIGNOFF_TILE_JOBS=3`), the top 92 min from synthesis to GDS (47 min of it
in detailed routing), the top's sign-off 63 min (its DRC check the longest)
and the own checks 135 min one after another, 6 h 13 min in all. The top's sign-off reads the
design in two Yosys sessions at once: give it about 80 GB of memory and
swap, and run nothing else beside it.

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
(`make handoff`, built from tile r18 and top r23); the release run r24 of
`make signoff` on a clean checkout, which reproduced r18 and r23 and passed
sign-off in release mode at both levels and every own check.

Open: the top ECO's routed repair (hold buffers with an incremental route)
is off by default. On a copy of r19 it inserted 32 hold buffers (hold -5.7
to +5.0 ps at FF), but the installed OpenROAD found no access point for a
scan-enable pin of an untouched net (DRT-1231) and, with that net's wires
removed, ended its 64 iterations with 4 markers on it
(`runs/r24_release.rst`). Threshold and leaf swaps on the routed database
stand in; they closed r23's last hold miss. The SRAMs have only a typical view, so the top's paths
through the banks, its IR drop and power are estimates. Release 1.1 is open
(section Release 1.1 below): the release run and its hand-off; the tile's
clock spread (0.5 ps over its bound, in `signoff/pending`); one tile-to-tile
crossing of r37 (`east_valid[18]`) that passes an H-tree jog on M3 and M2
within the channel rule's tolerance, whose fix (275ceb4) is not yet routed;
the `record` figures of both levels, which a release run reproduces only if
it builds the levels as r33 and r37 were built.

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

## Release 1.1 (in progress)

Not released, and no release commit yet. Runs r25 to r34 are recorded in
`runs/r25_r33_area.rst`, r34's route and r35 to r36 in `runs/r34_r36_top.rst`,
r37 in `runs/r37_top.rst`. The figures below come from closure runs (tile
r33; top r37, built on main's flow at 0cac1e1 to global route and 7606d70
from detailed route on); none has been through `make signoff` on a clean
checkout. Main's later commit 275ceb4 (the M4 blockages one row further out)
has not been routed.

| Item | State |
|---|---|
| hold buffers by class on release 1.0 | `make hold-buffers-tile`, `-top` (`scripts/hold_buffers.tcl`). Tile, on r25 (a rebuild of ff5718b that reproduced r18): 3,335 buffers, 243.1 um2; 2,181 on scan paths (1,992 of them only in `shift`), 1,022 on paths from input ports, 125 on delay lines, 7 on pipeline stages; 1,593 there only for the 15 ps margin. Top, on r25 (= r23): 4,440 buffers, 323.8 um2 (the flow's log lines count 3,337); 2,478 on paths from input ports, 749 on pipeline stages, 446 on delay lines, 761 on scan paths |
| fixes at the cause (tile) | the tile's chains stitched again by clock leaf after its tree, and hold margins by class from the measured loss (5 ps inside the tile, 15 ps on port paths). Tile r33, routed: 1,211 hold buffers (88.3 um2) against 3,335 (243.1 um2): port inputs 1,023, delay lines 55, scan paths 133; 6,038.3 um2 of cells and taps, 56.2% (r18: 57.6%); sign-off 26 checks pass, setup +14.4 ps, hold +4.4 ps, power 24.08 mW (r18: 24.32 mW); `runs/signoff.csv` renewed from r33 (`record` then failed only on the stale pending row, since removed); run again without `--record` for the top's `levels`: SIGNOFF PASS, 27 checks. Its clock spread at SS is 39.1 ps, 0.5 ps over R21's 38.6 ps (`signoff/pending`; r32 gave 38.1 ps with the tree builder's 101 dummy buffers removed, a side effect that was not kept) |
| tile-to-tile crossings | on r35 `u_tile_00`'s `east_c[325]` bent 0.096 um: an M4 jog of the H-tree's split net, double width under its rule, lay on the next track. The floorplan now blocks M4 between the tile columns but for a slot along each facing pin's track (widened to the wide-metal spacing before detailed routing). On r37 all 2,736 pass the own channel check (longest 5.568 um); `east_c[325]` is straight, but the same H-tree net jogged right above the highest crossing of that channel, where the blockages ended, and `east_valid[18]` passes under it on M3 and M2 for 0.57 um, within 0.021 um of its line (the check allows 0.05 um; `straighten.tcl` left it as routed). The blockages now reach one row beyond the outermost pins (275ceb4), not yet routed |
| outline | 5.472 um channels with the released tile: die 450.144 x 498.96 um = 224,604 um2 (`goals` PASS on r35 and r37). The 103.68 um tile was set aside by measurement (r32's 6,024.1 um2 would be 58.45% of its core) |
| top on the new outline | r34 routed without violations but its final report stopped on the supplies: the channel between tile columns 1 and 2 had no M7 strap, and 111 cells there were cut off from the grid. Fixed by an M7 pair down each channel at the tile pitch (9fd609e). r35 routed with 0 violations but dropped 2.70% (VDD) over the channel between the strip and tile row 0, where the M5 straps, kept off the tiles' pin columns, crossed up to 37.8 um apart. M5 pair at a 5.304 um pitch, offset 0.876, spacing 0.24 (0cac1e1, chosen by `scripts/m5_channel_straps.py`; a trial on r35's database with only its grid rebuilt read 1.71% and 1.73%). r37, rebuilt from the floorplan: 0 violations, setup +24.9 ps at SS and hold +5.4 ps at FF after 2 threshold swaps (flow's report), tile clock pins 9.3 ps apart at SS, port registers -19.5 to +28.0 ps at SS |
| sign-off of the top (r37) | `make signoff-top-checks SIGNOFF_RECORD=--record` (`signoff run signoff/qrd_top.toml -j 10 --record`): SIGNOFF PASS, 29 checks; `slack` setup +19.8 ps at SS, hold +6.1 ps at FF; `clocks` port registers 26.2 to 27.9 ps (at most 50.9), clock-pin slew 33.7 ps at TT; `ir` VDD 1.72%, VSS 1.74% (at most 2.0%), worst at the output SRAM banks; `drc`, `lvs`, `routing`, `levels` (r33's plain sign-off, SIGNOFF PASS, 27 checks), `goals` (die 224,604 um2). Cell area 4,548.6 um2, wire 269,541 um, power 455.6 mW. `runs/signoff.csv` holds r37's figures for the top. r35 before it failed `ir` (2.70%) |
| top hold margins by class | not done. The loss measured on r25's top: its scan paths lose 3.5 ps at the 95th percentile, its register paths up to 13.7 ps, because its strip's tree moves after global route; the top keeps 15 ps. The die is set by the tile pitch, so the top's hold buffers do not move it. On r35 the top holds 4,642 (338.5 um2; r25: 4,440, 323.8 um2): port inputs 2,164, pipeline stages 1,307 (r25: 749), delay lines 372, scan paths 790; 641 of them are more than the 15 ps margin needs on the extracted wires |
| the top's TT clock-pin slew (55.3 ps on r23) | clock on M5 to M7 tried (r31): tile pins 40 ps later and 20.7 ps apart, not kept; wider rules on the strip's long leaves tried at global route (r31b), not kept; open. r35: 29.2 ps, r37: 33.7 ps at TT (`clocks`, sign-off), the worst leaf now elsewhere; not worked on, and not yet released |
| insertion delay to the tile pins | counted: `scripts/insertion_delay.tcl` reads the tiles' SPEF again after the top's, which dropped the tiles' halves of every net across a tile pin. On r25 (= r23) the tiles' registers come 8.0 to 15.5 ps later at SS, the latest register stays at 566.6 ps and `clk`'s skew is 78.0 ps (integration notes' table updated) |
| flat timing and clock-tree checks | `scripts/flat_timing.tcl` (which the clock-tree check also reads) reads the tiles' halves of the nets across tile pins. On r37 with r33: flat `func` FF hold +4.4 ps (+31.1 ps across tiles), SS hold +26.6 ps, SS setup +17.7 ps; `shift` SS setup +2,427.3 ps, SS hold +24.1 ps, FF hold +4.4 ps (all PASS); clock tree in both modes: `clk` 475.6 to 552.6 ps at SS, skew 77.0 ps (60.0 at TT, 57.5 at FF), `axi_clk` skew 12.5 ps at SS, tile clock pins 9.4 ps apart at SS (10.3 at TT, 11.5 at FF), PASS at SS, TT and FF; channels PASS; SLVT 6.5% at the top, 5.5% in the tile (PASS); the tile's utilization 56.2% (PASS); scan flush of both final netlists PASS (tile 4 chains, top 12 chains, 256 shifts each); four-state run PASS |
| own checks side by side | `make signoff-checks` runs them `CHECKS_JOBS` (default 4) at a time, and `make signoff` now runs them beside the top's sign-off (`signoff-top-checks`), from its `rtl` check on, two at a time: on r37, three started at its parasitics check took the machine to 25 GB of swap within two minutes, while its two Yosys reads of the design (up to 33.5 GB) ran. Release 1.0's run took 135 min for them one after another; not yet timed in a release run |
| CI time | where the time went, read from the file times of a clean-checkout CI run of 55e03ad (27 min 18 s): the layout lane ends CI, the tile's synthesis to placement (16 min) then the top's floorplan and placement on the placed tile's views (10.5 min) and its early sign-off; the mutant check takes 23.1 min beside it (10.2 of them in one Yosys read of the whole design). Nothing CI runs changed between 43c37da and a313a2e, whose landings took 1,319 and 1,908 s, so much of the rise is the CI host's. Starting the top's floorplan on the tile's floorplan views would take 4 to 8 min off, but the top's placement then stops in the resizer (RSZ-2008 on a tile pin's timing arc), so CI stays as it was |
| review | R18 to R21 and the review of the changed specification sections (R22 to R28) in *Scoria-QRD design review* |
| release run, hand-off views, power before and after at the top | not run; the top's power on r37: 455.6 mW on the workload (r23: 459.8 mW; sign-off `power`); the tile's 24.08 mW (r18: 24.32 mW). A release run's `record` holds each figure to 2% of `runs/signoff.csv` (r33's and r37's), so it has to build the levels as those runs were built, or the csv has to be renewed from a closure run made as the release run makes it |
