=====================================================
r34 to r36: the top on 5.472 um channels, routed
=====================================================

These runs take the top on the release 1.1 outline (5.472 um channels, die
450.144 x 498.96 um = 224,604 um2) from global route to sign-off, on the
tile's r33 views. The tile is r33 (``runs/r25_r33_area.rst``) throughout.

The tile's record renewed
-------------------------

r33's sign-off was run again with ``--record`` (``signoff run
signoff/qrd_tile.toml --record -j 3``, ``build/tile`` at r33, beside r34's
detailed route, 47 min)::

    PASS  mutants      2 of 2 items passed, 2820 s
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/cell_area_um2: nothing fails under the pending row
          qrd_tile:record:cell_area_um2: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=40353 die_area_um2=11202 core_area_um2=10750 cell_area_um2=5993.4
             wire_length_um=2.0541e+05 power_mw=24.081 period_ns=1.0172
             setup_slack_ns=0.014391 hold_slack_ns=0.004442 timed_endpoints=23127
    SIGNOFF FAIL qrd_tile (not signed off): 26 passed; failed: record

Every check of the design passed. ``record`` wrote the figures and then
failed only because the pending row for the cell area no longer covered a
failure; the row was removed. ``runs/signoff.csv`` now holds r33's figures
for the tile (cell area 5,993.4 um2, power 24.08 mW, setup +14.4 ps, hold
+4.4 ps, wire 205,408 um).

Hold buffers of r33 by class (``make hold-buffers-tile CHECKS_THREADS=3`` on
r33's final database and SPEF, 106 s)::

    Hold buffers: 1211 in 624 chains (longest 4), 88.3 um2
    By path kind of the worst path     buffers    um2
      port input                          1023   74.58
      pipeline stage                         0    0.00
      delay line                            55    4.01
      scan path                            133    9.70
      scan enable                            0    0.00
    By mode: func 1061 (77.35 um2), shift 150 (10.94 um2)
    By margin used: <0 999, 0-5 145, 5-10 54, 10-15 12, >=15 1

r34: detailed route, and a supply island
----------------------------------------

r34's global route (``runs/r25_r33_area.rst``) was routed on in the same
folder (``make top-final TOP_CORES=12``)::

    5_2_route  0 violations, 61 min 45 s on 12 threads, 17.4 GB
    5_4_eco    Routed: setup slow WNS 27.2 ps; hold fast WNS -2.1 ps
               Tile clock pins at SS: 16.3 ps spread before balancing, 9.6 ps after 10 leaf swaps
               2 threshold-voltage swaps; after them hold fast WNS +5.2 ps, setup slow +27.2 ps
               2736 tile-to-tile crossings; 1 off its line (east_c[325]), left as routed:
               clk_htree_split00_out on M4 in its way
    6_report   [ERROR PSM-0069] Check connectivity failed on VDD.

The final report's supply check found 111 cells unconnected (PSM-0039):
fillers, end caps and one buffer in the channel between ``u_tile_21`` and
``u_tile_22``, rows 617 to 632 (x 223.3 to 226.5 um, y 167.1 to 171.5 um).
Read on the database:

* the channels between tile columns keep rows only in bands between the
  tiles' facing pins (the floorplan's macro step), so the channel's rails
  reach the grid only through the M5 and M6 pieces over each band;
* the core's M7 pairs stand at a 10.8 um pitch, which does not divide the
  tile pitch of 111.312 um. A whole pair falls inside the channel east of
  tile column 2 only; east of column 0 one strap touches the channel's
  edge, and east of column 1 (222.144 to 227.616 um) none comes nearer
  than 218.2 and 229.0 um;
* pdngen's channel repair added M7 straps where the core pairs missed.
  East of column 0 they run the channel's whole height (at 112.96 and
  113.66 um) and meet the M8 mesh; east of column 1 they are pieces over
  the bands only, 11 um long (y 163.3 to 174.4 um for this band). Why the
  repair drew the two channels differently was not read. A piece meets an
  M8 strap only where one happens to cross it; this band's piece lay
  between the M8 straps at 156.9 and 178.5 um, so nothing joined it to the
  mesh. On release 1.0's pitch (113.808 um, 7.968 um channels) the same
  check passed.

The flow's own PDN stage does not check the supplies (the platform's script
has the check commented out), so the island showed only in the final
report. The same check, run in a scratch session on r34's power grid
database (``check_power_grid`` on ``2_3_floorplan_tapcell.odb`` after the
project's ``pdn.tcl``), found the island in that channel for VDD and VSS,
and 276 M1 stubs at the core's west edge that have no cells yet and are
not reported on the routed database.

r35: an M7 pair in every channel, at the tile pitch
---------------------------------------------------

The first fix (commit 9fd609e) added a second M7 stripe set at the tile
pitch, one pair down the middle of every channel between tile columns.
The same scratch check on the new grid found the channels connected (only
the 276 stubs left). The top was rebuilt from its floorplan (``make
top-final TOP_CORES=12``)::

    2_4_pdn    M7 pairs in the channels between tile columns: offset 112.800 um, pitch 111.312 um
    4_1_cts    Inserted 3383 hold buffers
    5_1_grt    clk flops: 86.2 ps spread at SS before and 70.2 ps after holding back 37 clock nets;
               67.2 ps after the trims; Inserted 1259 hold buffers
    report     setup slow WNS 2.3 ps; hold fast WNS 14.1 ps
               clock SS tile pins 274.1 ps mean, 9.6 ps spread
               clock SS clk flops 547.4 ps mean, 76.4 ps spread
               clock SS port registers 639, -14.7 to +51.1 ps from the clk registers' mean (window 50.9)
               clock FF port registers 639, -12.8 to +42.5 ps (window 50.9)

At global route r35 is worse than r34 on every clock figure (r34: strip
spread 56.5 ps, port registers -21.7 to +21.7 ps, 740 hold buffers at
global route), and one port register stands 0.2 ps outside the window that
sign-off holds to 5% of the period. The extra pairs also landed in the
channel east of tile column 2, which already had a core pair and carries
the H-tree's M5 leg for tile columns 2 and 3 (clock wiring on M5 in that
channel on r34: 516.6 um), and at the core's east edge.

r35 was then routed to its end (same command)::

    5_2_route  0 violations, 83 min on 12 threads (beside r36's niced run), 16.8 GB
    5_4_eco    Routed: setup slow WNS 25.3 ps; hold fast WNS -2.1 ps (the scan input of
               u_input_writer.beat_data[36], as on r34)
               Tile clock pins at SS: 16.8 ps spread before balancing, 9.6 ps after 9 leaf swaps
               1 threshold-voltage swap; after it hold fast WNS +7.4 ps, setup slow +25.3 ps
               2736 tile-to-tile crossings; 1 off its line (east_c[325]), left as routed:
               clk_htree_split00_out on M4 in its way
    6_report   supply connectivity passes; setup slow WNS 25.3 ps, hold fast WNS 7.4 ps
               clock SS tile pins 279.0 ps mean, 9.6 ps spread, tile flops 514.8 ps
               clock SS clk flops 520.3 ps mean, 72.8 ps spread; axi_clk flops 11.5 ps spread
               clock SS port registers 639, -18.0 to +45.9 ps from the clk registers' mean (window 50.9)
               clock FF port registers 639, -11.6 to +38.5 ps (window 50.9)

The port registers came back inside the window after detailed routing
(+45.9 ps at SS, against +51.1 ps at global route). The one tile-to-tile
crossing that the straightening step leaves as routed is the same net on
r34 and r35: the H-tree's split buffer output in channel 0|1 holds the M4
track it would need.

Sign-off of r35 (``make signoff-top SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``,
that is ``signoff run signoff/qrd_top.toml -j 12 --record``, 67 min, the
own checks started beside it once its Yosys sessions had ended)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           1 of 2 items passed, 998 s
          fail drop/VDD: 2.6984 % (at most 2), 18.9 mV at clkbuf_leaf_135_clk_regs (134.136, 447.39)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 3196 s
    PASS  drc          3 of 3 items passed, 3967 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail qrd_tile: build/signoff/qrd_tile/report.json says FAIL
    PASS  goals        3 of 3 items passed, 0 s
    figures: die_area_um2=2.246e+05 cell_area_um2=4527.9 wire_length_um=2.6967e+05
             power_mw=455.64 setup_slack_ns=0.023455 hold_slack_ns=0.00745
             clock_skew_ns=0.066215 port_skew_ns=0.043782 clock_slew_ps=29.177 ir_drop_pct=2.698
    SIGNOFF FAIL qrd_top (not signed off): 27 passed; failed: ir, levels

``levels`` read the tile's last report, that of r33's ``--record`` run,
which had failed on the stale pending row alone; r33's sign-off was run
again without ``--record`` beside the own checks. The figures that
``--record`` wrote for the top were not committed, since the run failed.

The drop: 27 passed checks aside, VDD drops 18.9 mV (2.70%) in the channel
between the strip and tile row 0, and only there: of the 148,717 cells'
supply pins, the 181 over 14 mV all lie in that channel, at x 120 to 160
and 280 to 320 um; the strip's worst is 12.0 mV and the tiles' channels
11.5 mV. On the final database only 4 VDD M5 straps cross that channel over
``u_tile_01`` (x 152.1 to 200.7 um), against 12 to 14 over each other tile:
the straps keep off the tiles' north pin columns, and on the 111.312 um
pitch their 5.4 um grid falls on ``u_tile_01``'s columns, so the rows from
x 116 to 152 um draw along their rails from one strap. On release 1.0
(113.808 um pitch, 7.968 um channels) the top's drop was 1.84% on VDD.

Against release 1.0 (r23): setup +23.5 ps (r23 +66.5 ps), hold +7.5 ps at
FF (r23 +5.1 ps), port registers 43.8 ps (38.9 ps), clock-pin slew at TT
29.2 ps (55.3 ps), power on the workload 455.6 mW (459.8 mW), cell area
4,527.9 um2 (4,530.4 um2), wire 269,673 um (276,780 um).

.. image:: pictures/r35_qrd_top_routed.png
   :width: 420

r36: a pair only where no core pair reaches
-------------------------------------------

r36 keeps r35's rule but adds a pair only to a channel that no pair of the
10.8 um pitch reaches, placed as in r35; that is the channels east of tile
columns 0 and 1, not the one east of column 2 or the core's east edge.
It ran in a worktree of its own from synthesis to global route (``make
top-grt TOP_CORES=12`` under ``nice``, beside r35's detailed route); the
scratch supply check on its grid found the channels connected::

    2_4_pdn    Channel east of tile column 0: an M7 pair at 112.800 um from the core's edge.
               Channel east of tile column 1: an M7 pair at 224.112 um from the core's edge.
               Channel east of tile column 2: M7 pairs of the core grid reach it.
    5_1_grt    clk flops: 88.3 ps spread at SS before and 69.7 ps after holding back 37 clock nets;
               66.8 ps after the trims; Inserted 1290 hold buffers
    report     setup slow WNS 6.5 ps
               clock SS tile pins 274.1 ps mean, 9.6 ps spread
               clock SS clk flops 547.7 ps mean, 74.1 ps spread
               clock SS port registers 639, -15.0 to +50.0 ps (window 50.9)

At global route r36 is r35 within 2.3 ps on every clock figure, so the
pairs in the channel east of column 2 and at the east edge are not what
moved the strip's clock away from r34's figures; the channel east of
column 1 has to be fed either way. r36 was not routed, and the committed
flow is r35's.

Hold buffers of r35 by class
----------------------------

``make hold-buffers-top CHECKS_THREADS=2`` on r35's final database and SPEF
(34 min beside the sign-off and the own checks)::

    Hold buffers: 4642 in 2396 chains (longest 8), 338.5 um2
    Path kind by margin used (buffers)
                                  <0         0-5        5-10       10-15        >=15   total
      port input                1978          17          12          78          79    2164
      pipeline stage             421         178         216         115         377    1307
      delay line                  16          34          71          70         181     372
      scan path                  400          92         168         128           2     790
      scan enable                  7           0           0           0           2       9
      total                     2822         321         467         391         641    4642
    By mode: func 3886 (283.3 um2), shift 747 (54.5 um2), scan enable 9 (0.8 um2)

Against r25 (release 1.0 rebuilt, 4,440 buffers, 323.8 um2) the top holds
202 more: fewer on port inputs (2,164 against 2,478) and delay lines (372
against 446), more on pipeline stages (1,307 against 749) and scan paths
(790 against 761). Why the pipeline stages need more was not analysed; the
global route's repair added 1,259 on r35 against 740 on r34, whose strip
spread at that stage was 56.5 ps against r35's 76.4 ps. The top's margins
by class were not changed.

Own checks on r35
-----------------

``make signoff-checks CHECKS_JOBS=3 FLAT_TILE=build/signoff/qrd_tile``
(r33's sign-off folder), started beside the end of r35's sign-off::

    PASS: SLVT is 6.7% of 31408 cells, at most 28%
    Tile to tile: 2736 connections, longest 5.712 um
    Tile to strip: 424 connections, longest 3.453 um
      u_tile_01/rot_in_w_c[1] bends 0.096 um off its line
    FAIL: 1 channel crossings miss the rule (straight, at most 1.5 channel widths)
    flat func FF hold: WNS 4.4 ps, 0 failing endpoints, worst across tiles 27.2 ps     PASS
    flat func SS hold: WNS 24.1 ps, worst across tiles 47.8 ps                         PASS
    flat func SS setup: WNS 17.5 ps, worst across tiles 230.7 ps                       PASS
    flat shift SS hold: WNS 24.1 ps, worst across tiles 47.8 ps                        PASS
    flat shift SS setup: WNS 2424.0 ps, worst across tiles 2620.5 ps                   PASS

Every flat session read both halves of the nets across tile pins
(``Parasitics: 0 drivers with loads left out, 0 loads behind a tile
port``). The worst hold path at FF lies inside a tile (+4.4 ps, as the
tile's own +4.4 ps). 
The clock-tree check in ``func``::

    flat shift FF hold: WNS 4.4 ps, worst across tiles 27.2 ps                         PASS
    SS  clk: 77843 registers, insertion 481.8 to 566.2 ps, skew 84.3 ps
        axi_clk: 114 registers, insertion 541.7 to 553.2 ps, skew 11.5 ps
        Tile clock pins: 273.6 to 283.0 ps, spread 9.5 ps                              PASS
    TT  clk: insertion 381.4 to 452.1 ps, skew 70.6 ps; tile clock pins spread 9.4 ps  PASS
    FF  clk: insertion 322.7 to 394.4 ps, skew 71.7 ps; tile clock pins spread 10.8 ps PASS

The three sessions in ``shift`` gave the same figures (PASS). The four-state
run passed (``FOURSTATE PASS``) and the tile's scan flush too (``SCAN PASS
qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts``).
The top's scan flush and the tile's outline check had not ended when this
record was committed, and the session's stop ended them. r33's sign-off was running again without
``--record`` (for ``levels``) and was ended the same way.
