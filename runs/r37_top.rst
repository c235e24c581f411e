=====================================================
r37: the top with its channel grid mended, signed off
=====================================================

r37 rebuilds the top from its floorplan on main (commits 0cac1e1 and
7606d70) to mend r35's two misses: the IR drop over the channel between the
strip and tile row 0, and the one bent tile-to-tile crossing. The tile is
r33 throughout (``build/tile``; its views as for r34 to r36). Synthesis was
not run again: the top's RTL, constraints and configuration are r35's.

The drop: M5 straps in the channels over the tiles
--------------------------------------------------

On r35 the worst drop (VDD 2.70% against the top's 2.0%) sat in the
channel between the strip and tile row 0. The top's M5 straps are kept off
the tiles' north and south pin columns there (``flow/top/pdn.tcl``), and
pdngen's own straps, read back on r35's floorplan, show which reach the
channel: every strap whose edge stands 0.192 um or more from a pin crosses
it, every strap at 0.168 um or less stops short (no exception among the
184 straps over the tiles). The pins stand on an 0.864 um pitch, so a strap
crosses only in a 0.336 um window of each 0.864 um, and the 5.4 um pitch,
0.216 um past a multiple of 0.864, steps the straps through four phases of
that window. Across the channel the VDD straps stood up to 37.8 um apart on
r35 (x 116 to 152 um over u_tile_01) and the VSS straps up to 32.4 um.

``scripts/m5_channel_straps.py`` models that rule from the tile's LEF and
searches pitch (5.4 um and four steps of 0.048 um below), offset and
spacing on the 0.024 um grid for the smallest largest gap of either net,
with a strap of both nets in each channel between tile columns::

    pitch 5.400 offset 0.300 spacing 0.072: VSS 43 straps, largest gap 32.4 um, ... no; VDD 48 straps, largest gap 37.8 um, ... no
    best 4 of 33150 choices:
    pitch 5.304 offset 0.876 spacing 0.240: VSS 55 straps, largest gap 15.9 um, ... yes; VDD 54 straps, largest gap 15.9 um, ... yes

Each choice was judged before any rebuild in a trial: r35's routed
database with its supply wires removed and its grid alone built again by
pdngen (signal wires as routed), then ``signoff run signoff/qrd_top.toml
--only ir -j 6`` on it, each in a worktree of its own::

    grid of r35, built again (control)     VDD 2.64%  18.5 mV at clkbuf_leaf_135_clk_regs   VSS 1.82%
    pitch 5.4, offset 4.812, spacing 0.288 VDD 1.82%  (21.6 um gaps)                        VSS 2.11%  14.8 mV at clkbuf_4_1__f_clk_regs (98.7, 446.6)  FAIL
    pitch 5.304, offset 0.876, spacing 0.24  VDD 1.71%  12.0 mV at g_output[0] bank          VSS 1.73%  12.1 mV at g_output[1] bank

The control reproduces r35's figure within 0.06 points. At the 5.4 um pitch
no offset brings the largest gap under 21.6 um (one phase in four), and a
strip clock buffer there still dropped 2.11%. At 5.304 um the straps step
through the window in finer phases; the worst points leave the channel for
the output SRAM banks, where r35's grid read 12.7 mV too. The strip carries
2% more M5 straps than at 5.4 um. Committed in 0cac1e1.

The crossing: M4 between the tile columns
-----------------------------------------

On r34 and r35 the H-tree net ``clk_htree_split00_out``, double width on M4
under its routing rule, jogged across the channel east of ``u_tile_00`` on
M4 at y 394.968 um, right beside the track of ``east_c[325]`` (395.040 um),
which the router then bent by 0.096 um; ``straighten.tcl`` leaves a crossing
as routed when another net's shape is in its way.

A first fix routed the blocking net again inside ``straighten.tcl`` (its
wires removed, the crossing drawn, an incremental global and detailed
route). Tried on a copy of r35's database (6 threads), the detailed router
took up all 35,688 nets from their guides (305,146 guides, track assignment
of 239,000 wires) and stood at 425 markers half way through its first
pass, 14 minutes in: a full route of the top, not an ECO. It was stopped
and not kept.

The fix kept (0cac1e1): in each channel between tile columns the
floorplan blocks M4 from the lowest to the highest crossing pin, outside
the band of kept rows, but for a slot along each facing pin's track (the
pin and one M4 pitch either side), so that only the pin's own track stays
open there; ``straighten.tcl`` removes the blockages once the crossings are
drawn. ``macros.tcl`` on r35's floorplan: 1,416 blockages in 12 channels.

r37: from the floorplan
-----------------------

``make top-final TOP_CORES=12`` on 0cac1e1 (floorplan inputs changed)::

    2_2 macro   Rows between tile columns: 1437 rows cut at the rotation pins, 189 row spans kept
                M4 between tile columns: 1416 blockages around the facing pins' tracks in 12 channels.
    4_1_cts     SS: tile clock pins 363.8 ps mean, 2.2 ps spread; strip flops 627.6 ps, AXI flops 615.9 ps
    5_1_grt     clk flops: 71.6 ps spread at SS before and 89.3 ps after holding back 52 clock nets;
                74.4 ps after the trims; overflow 0; wire 326,710 um
    report      setup slow WNS 2.5 ps; hold fast WNS 14.9 ps (r35: 2.3, 14.1)
                clock SS tile pins 273.9 ps mean, 8.9 ps spread
                clock SS clk flops 547.5 ps mean, 69.9 ps spread (r35: 76.4)
                clock SS port registers 639, -17.3 to +35.9 ps (window 50.9; r35: -14.7 to +51.1)

The first detailed route read 18,548 markers after its first pass (r35:
9,532), 8,667 of them M4 spacing (r35: 138): the blockages are wide
shapes, which the LEF holds to 0.072 um from a wire, and the slots left
the crossings 0.048 um from them. The route was to be stopped there, but
the command that was to stop it did not match its process (a pattern with
an escaped alternation), and it went on beside the second route, 12
threads each on 15 cores, until it was found and ended at 10:58; ending
its make deleted ``5_3_fillcell.odb``, which was then written again from
the second route's ``5_2_route.odb`` (``do-5_3_fillcell``), byte for byte
the file that the ECO had read (md5 4f0b750e..., as in the stage's stamp).

The second route (7606d70) widens the slots before detailed routing:
``route_slots.tcl``, a PRE_DETAIL_ROUTE_TCL of the route stage, takes
0.024 um off both ends of each blockage, so that each slot keeps 0.072 um
either side of the pin's track and still holds no other track. Global route
and all before it stand::

    5_2_route   1416 M4 blockages between the tile columns narrowed by 0.024 um at both ends.
                first pass: 9,856 markers, M4 spacing 164; 0 violations at the end
                (09:15 to 10:47, beside the stray first route)
    5_4_eco     Routed: setup slow WNS 24.9 ps; hold fast WNS 3.9 ps
                Tile clock pins at SS: 14.9 ps spread before balancing, 9.3 ps after 10 leaf swaps
                2 threshold-voltage swaps; after them setup slow +24.9 ps, hold fast +5.4 ps
                east_valid[18] left as routed: clk_htree_split00_out on M4 in its way.
                2736 tile-to-tile crossings between facing pins; 1 off their line; 0 drawn straight
                1416 M4 blockages between the tile columns removed.
    6_report    flow's own drop: VDD 1.62%, VSS 1.82%
    report      setup slow WNS 24.9 ps; hold fast WNS 5.4 ps
                clock SS tile pins 273.3 ps mean, 9.3 ps spread, tile flops 509.2 ps
                clock SS clk flops 521.6 ps mean, 69.7 ps spread
                clock SS port registers 639, -19.5 to +28.0 ps (window 50.9)

``east_c[325]`` is straight now. The same H-tree net instead jogged on M4
right above the highest crossing of that channel, ``east_valid[18]`` at y
442.272 um (its M4 piece at 442.296 to 442.368 um), where the blockages
ended: that crossing passes the jog by dropping from M4 through M3 to M2
and back over 0.57 um, on its line within 0.018 um. The own channel check
(0.05 um tolerance) counts it straight; ``straighten.tcl``, which wants one
M4 segment, left it as routed. After r37 the blockages were made to reach
one row beyond the outermost crossing pins, with that row cut too
(275ceb4, 1,440 blockages on r35's floorplan, 1,445 rows cut); that has
not been routed yet.

Sign-off
--------

``make signoff-top-checks SIGNOFF_JOBS=10 SIGNOFF_CHECKS_JOBS=3
SIGNOFF_RECORD=--record FLAT_TILE=build/signoff/qrd_tile``, after r33's
sign-off was run once more without ``--record`` (``signoff run
signoff/qrd_tile.toml -j 3 --out build/signoff/qrd_tile``: SIGNOFF PASS, 27
passed), so that ``levels`` reads a passing tile::

    PASS  slack        36 of 36    setup +19.8 ps at SS (mvo_ready to the output port's clock gate), hold +6.1 ps at FF
    PASS  clocks       16 of 16    port registers 26.2 ps at SS, 27.0 ps at TT, 27.9 ps at FF (at most 50.9);
                                   clock-pin slew 33.7 ps at TT (at most 60)
    PASS  ir           2 of 2      VDD 1.72%, 12.0 mV at g_output[0]'s bank; VSS 1.74%, 12.1 mV at g_output[1]'s bank (at most 2%)
    PASS  power        4 of 4      455.6 mW on the workload at TT
    PASS  drc          3 of 3      at 4,015 s, the last (mutants 2,649 s)
    PASS  levels       1 of 1      build/signoff/qrd_tile/report.json says PASS
    PASS  goals        3 of 3      die 224,604 um2 (at most 225,000 and 234,000); 12 cycles a matrix
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=2.246e+05 cell_area_um2=4548.6 wire_length_um=2.6954e+05 power_mw=455.64
             setup_slack_ns=0.0198 hold_slack_ns=0.006143
    SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds r37's figures for the top (r23's before).

Own checks
----------

The own checks were started at the sign-off's parasitics check (93 s in),
three at a time, by the new ``signoff-top-checks`` target. Within two
minutes the machine held 48 GB of memory and 25 GB of its 31 GB of swap
(the sign-off's two Yosys reads of the whole design, of which the mutants
read reached 33.5 GB, and four Verilator builds), and they were stopped.
The target now waits for the sign-off's ``rtl`` check (926 s on r37), and
runs two at a time. They were started again by hand at that point (``make
signoff-checks CHECKS_JOBS=2``, 11:14); from then until the sign-off
ended, memory peaked at 34.4 GB and swap stayed under 0.7 GB. That make was ended after
its six flat sessions, when the sign-off had ended, and the rest ran six at
a time (``make -k -j 6 check-clock-tree verify-scan-top verify-fourstate``
with the final databases of both levels named for the scan flush). The
tile's outline and SLVT checks ran through their two flow commands alone:
``make check-tile-final`` would first have rebuilt the tile from its
placement, since ``build/tile``'s stages 1 to 3_4 had been run again after
r33 was routed, and it was stopped before it wrote anything::

    PASS: SLVT is 6.5% of 31757 cells, at most 28%
    Tile to tile: 2736 connections, longest 5.568 um
    Tile to strip: 424 connections, longest 3.453 um
    PASS: every channel crossing is straight and at most 1.5 channel widths long
    flat func FF hold: WNS 4.4 ps, 0 failing endpoints, worst across tiles 31.1 ps        PASS
    flat func SS hold: WNS 26.6 ps, worst across tiles 47.9 ps                            PASS
    flat func SS setup: WNS 17.7 ps, worst across tiles 234.7 ps                          PASS
    flat shift FF hold: WNS 4.4 ps, worst across tiles 27.2 ps                            PASS
    flat shift SS hold: WNS 24.1 ps, worst across tiles 47.8 ps                           PASS
    flat shift SS setup: WNS 2427.3 ps, worst across tiles 2624.5 ps                      PASS
    checked 610 clk edges, 303 axi_clk edges, 606 tile checks, 2 output beats
    FOURSTATE PASS
    tile: SLVT 5.5% of 41251 cells (PASS); utilization 56.2% (target 58%), PASS
    SS  clk: 77843 registers, insertion 475.6 to 552.6 ps, skew 77.0 ps
        axi_clk: 114 registers, insertion 522.6 to 535.1 ps, skew 12.5 ps
        Tile clock pins: 267.3 to 276.7 ps, spread 9.4 ps                                 PASS
    TT  clk: insertion 376.6 to 436.6 ps, skew 60.0 ps; tile clock pins 10.3 ps apart   PASS
    FF  clk: insertion 321.1 to 378.6 ps, skew 57.5 ps; tile clock pins 11.5 ps apart   PASS
        (the same figures and verdicts in shift)
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 77957 flops on them, every chain flushed 256 shifts

.. image:: pictures/r37_qrd_top_routed.png
   :width: 480
   :alt: r37, the routed top: strip and banks along the north edge, 16 tiles on 5.472 um channels, M5 to M7 wiring

Hold buffers by class on r37
----------------------------

``make hold-buffers-top`` and ``make hold-loss-top`` (``scripts/hold_buffers.tcl``,
4 and 3 threads) were run on r37's final and globally routed databases, with
r33's views::

    Hold buffers: 5030 in 2433 chains (longest 6), 366.8 um2
    By path kind   port input 2322, pipeline stage 1403, delay line 462, scan path 838, scan enable 5
    By mode        func 4255, shift 770, scan enable 5
    By margin used <0: 3093, 0-5: 332, 5-10: 474, 10-15: 441, >=15: 690

.. list-table:: The top's hold buffers by path kind, release 1.0 (r25 = r23) and r37
   :header-rows: 1

   * - Path kind
     - r25
     - r37
   * - port input
     - 2,478
     - 2,322
   * - pipeline stage
     - 749
     - 1,403
   * - delay line
     - 446
     - 462
   * - scan path
     - 761
     - 838
   * - scan enable
     - 6
     - 5
   * - total, area
     - 4,440, 323.8 um2
     - 5,030, 366.8 um2

The top holds 590 more hold buffers than release 1.0. The rise is on one
kind of path: from the output lanes' registers
(``g_output[j].u_lane.g_half[*].value``) to the output port's registers
(``u_output_port.mvo_data``), 1,216 buffers on r37 against 558 on r25, all
but 70 of them with the capture clock 30 ps or more later than the launch
clock. The port registers are held in the port window about the strip's
mean, and on the new outline the lanes of columns 0, 2 and 3 sit on
earlier leaves, so their paths to the port need more delay. This is a cause
in the strip's clock tree, and it was not worked on. The die is set by the
tile pitch, so these buffers do not move it.

The loss from the global route's estimate to extraction on r37 (ps)::

    kind               endpoints     mean      p95    worst      (r25: mean, p95)
    port input              363    -0.54     6.05    49.72       -0.01   5.63
    pipeline stage         2187     2.11    11.57    24.09        2.10  12.20
    delay line             6574     3.22    16.74    62.10        3.56  13.69
    scan path              5797     0.84     3.21    22.98        0.87   3.47
    scan enable            5865    14.98    42.38    60.87       20.58  48.45
    output port             320     4.70     9.06    19.04        2.28   7.03
    clock gate enable       131    11.35    19.62    28.40        8.61  16.35

The register paths still lose up to 16.7 ps at the 95th percentile, which
the top's 15 ps margin about covers. Only its scan paths would allow a
smaller one (3.2 ps), and those are 838 buffers, 378 of them for the margin
alone. The top keeps 15 ps for every class.

Left open
---------

* ``east_valid[18]`` passes the H-tree's jog under it on M3 and M2; the
  blockages that reach one row further (275ceb4) are not yet routed.
* The top's figures in ``runs/signoff.csv`` are r37's and the tile's r33's.
  A release run reproduces them only if it builds both levels as they were
  built: r33 came from r25's placement with its clock stage at 4 threads
  and the rest at 12, and r37 from r35's synthesis. ``record`` holds each
  figure to 2% of its recorded value, so a clean rebuild at other thread
  counts is expected to fail it on the slacks.
* The tile's clock spread at SS (39.1 ps against R21's 38.6 ps) stands in
  ``signoff/pending``.
