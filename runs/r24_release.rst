=====================================
r24: the release run of 1.0
=====================================

The release run rebuilt both levels from a clean checkout with an empty
``build/``, signed both off in the signoff command's release mode, and ran
every own check on the results. It is run r24 at both levels.

What was run
------------

A clone of commit ff5718b in a folder of its own on the machine's cache
disk, its ``build/`` a link to a new, empty folder there, and in it::

    make signoff NUM_CORES=10 TOP_CORES=12 SIGNOFF_JOBS=10 SIGNOFF_TILE_JOBS=3 \
      SIGNOFF_RECORD=--release

``make signoff`` built the tile to its GDS and its views (one corner a
session), then ran the tile's sign-off (``signoff run
signoff/qrd_tile.toml --release -j 3``) beside the top's build from
synthesis to GDS on the tile's new views, then the top's sign-off
(``signoff run signoff/qrd_top.toml --release -j 10``) alone, then the own
checks one after another (``make signoff-checks``). ``--release`` is the
signoff command's release mode: every check of a complete run, the release
bars, and ``record``, which compares the figures with ``runs/signoff.csv``
(tile r18, top r23). No file of the clone changed (``git status`` empty at
the end).

The signoff command compares the locked limits only where it finds them
beside the checkout, and found none beside this clone, so both sign-off
runs give ``lock`` as not applicable. ``signoff lock`` in the project
compares the same limits files (commit ff5718b): ``LOCK PASS``, 0 of 2
locked files missing or changed.

Times
-----

Started 04:16:10 UTC; thread counts as in the closure runs.

.. list-table::
   :header-rows: 1

   * - Part
     - From, to (UTC)
     - Time
   * - tile, synthesis to views
     - 04:16 to 05:39
     - 83 min (detailed route 32 min; the ECO 31 min: 5 hold buffers, 112 nets routed again)
   * - tile sign-off, release mode, 3 jobs, beside the top's build
     - 05:39 to 06:13
     - 33 min (``mutants`` the last, at 2,004 s)
   * - top, synthesis to GDS, 12 threads
     - 05:39 to 07:11
     - 92 min (global route 21 min, detailed route 47 min)
   * - top sign-off, release mode, 10 jobs
     - 07:11 to 08:14
     - 63 min (``drc`` the last, at 3,779 s; ``mutants`` 3,152 s)
   * - own checks, one after another
     - 08:14 to 10:29
     - 135 min: flat timing 65 min (six sessions), clock tree 43 min (six sessions), then the channel rule, the SLVT shares, the tile's outline, the scan flush of both netlists and the four-state run 27 min
   * - the whole run
     - 04:16:10 to 10:29:03
     - 6 h 13 min, exit status 0

Verdicts
--------

Tile (``signoff run signoff/qrd_tile.toml --release``)::

    PASS  record       17 of 17 items passed
    figures: synth_cells=40353 die_area_um2=11202 core_area_um2=10750 cell_area_um2=6148.2
             wire_length_um=2.041e+05 power_mw=24.321 period_ns=1.0172
             setup_slack_ns=0.019108 hold_slack_ns=0.00478 timed_endpoints=23127
    SIGNOFF PASS qrd_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
                 rebuilt, levels, goals, faults

Top (``signoff run signoff/qrd_top.toml --release``)::

    PASS  mutants      2 of 2 items passed, 3152 s   (26 of 30, 86.7%; control 19 of 20)
    PASS  drc          3 of 3 items passed, 3779 s
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: synth_cells=24001 die_area_um2=2.3321e+05 cell_area_um2=4530.4
             wire_length_um=2.7678e+05 power_mw=459.85 period_ns=1.0172
             setup_slack_ns=0.066464 hold_slack_ns=0.005127 timed_endpoints=30746
             port_skew_ns=0.038907 clock_slew_ps=55.273 ir_drop_pct=1.916
    SIGNOFF PASS qrd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks (``make signoff-checks``; lines condensed from its log)::

    flat func SS setup:  WNS 18.0 ps, worst across tiles 234.1 ps
    flat func FF hold:   WNS 5.1 ps, worst across tiles 23.1 ps
    flat func SS hold:   WNS 24.7 ps, worst across tiles 47.5 ps
    flat shift SS setup: WNS 2468.7 ps
    flat shift FF hold:  WNS 5.1 ps, worst across tiles 23.1 ps (SS hold 24.7 ps)
    PASS  flat timing in both modes at SS and FF (six sessions)
    clk: 77843 registers, insertion 473.5 to 566.6 ps, skew 93.0 ps (SS);
         382.4 to 451.2 ps, skew 68.8 ps (TT); 324.9 to 393.6 ps, skew 68.7 ps (FF)
    axi_clk: 114 registers, skew 13.0 ps (SS), 5.6 ps (TT), 4.3 ps (FF)
    Tile clock pins: spread 5.5 ps (SS), 6.8 ps (TT), 8.4 ps (FF)
    PASS  clock tree in both modes at SS, TT and FF
    Tile to tile: 2736 connections, longest 8.160 um; tile to strip: 424, longest 3.621 um
    PASS  every channel crossing is straight and at most 1.5 channel widths long
    PASS  SLVT is 7.0% of 31355 cells (top), 5.2% of 43376 cells (tile), at most 28%
    Utilization 57.6% (target 58%); 4 chains of 1128 and 1129 flops
    PASS  floorplan and scan targets met (tile)
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 77957 flops on them, every chain flushed 256 shifts
    checked 610 clk edges, 303 axi_clk edges, 606 tile checks, 2 output beats
    FOURSTATE PASS

``make signoff`` ended with exit status 0 (every part passed) after 6 h 12
min 53 s of wall time and 31 h 58 min of processor time (GNU time; its
largest single process held 33.2 GB resident).

Against the closure runs
------------------------

The release run reproduced the closure runs exactly:

* the tile's views (LEF, Liberty at SS, TT and FF) are byte for byte those
  of r18; its GDS differs only in the records' dates (KLayout's layout
  comparison: equal);
* the top's final netlist is byte for byte r23's, and its final DEF equals
  r23's but for the header's date lines; the flow's final report gives the
  same figures (setup +57.0 ps at SS, hold +5.1 ps at FF, tile pins' spread
  5.6 ps at SS);
* every sign-off figure equals r18's and r23's (``record`` 17 of 17 at
  both levels, and the figures lines above are those of the closure runs).

After r23, the top's flow scripts, constraints and sign-off configuration
changed in comments and message numbers only, and ``make signoff`` started
the tile's sign-off beside the top's build (ff5718b). Neither changed a
result. The README's figures therefore stand, and name r24 beside r18 and
r23.

Memory
------

The top's sign-off read the design in two Yosys sessions at once (``rtl``
and ``mutants``, 18 and 17.5 GB resident when read seven and seventeen minutes into the run)
beside four Verilator builds of about 3 GB each. In its first minutes the machine's 47 GB of memory was
full and 39 GB of its 48 GB swap was in use, with a trial of the ECO
(below) beside it. The trial was stopped, and a second swap file of 24 GB
was added to the machine while the run went on; the sign-off then ran to
its end. A machine for ``make signoff`` should give the top's sign-off
about 80 GB of memory and swap, and run nothing else beside it.

The clock-pin slew at TT
------------------------

r23's record left the cause of the TT clock-pin slew (55.3 ps at
``u_output_port.mvo_exp[8]``, r19: 40.6 ps) unread. It was read on r19's
and r23's routed databases and on the own checks' flat inputs at TT (an
OpenSTA query of the slews along the branch, and an odb sum of the net's
routed segments by layer; neither script is committed):

* the register hangs on ``clknet_leaf_17_u_output_port.port_clk``, a leaf
  of the output port's gated branch, driven by a BUFx16f at x = 170.4 um;
  the register sits 60.5 um east of it in both runs;
* in r23 the split moved one branch copy (``clk_clone16``) off this leaf,
  which now has 6 loads (r19: 7) and 20.5 fF of wire (r19: 28.1 fF); the
  driver's output slew fell from 24.8 to 19.1 ps;
* but the router laid the leaf on lower layers: about 85 um of M4, 18 um
  of M3 and 13 um of M5 in r23, where r19's route ran about 158 um on M6 and
  41 um on M4. The wire's resistance on M3 and M4 raises the slew at the
  far registers to 55.3 ps (r19: 40.6 ps on the longer M6 route).

The item passes with 4.7 ps to spare. A layer range for clock nets
(M5 to M7) in the global route would hold such leaves on the upper layers;
it was not tried, since it reroutes the whole top.

The ECO's routed repair
-----------------------

The ECO's repair with an incremental route (``TOP_ECO_REPAIR=1``) was tried
again on the copy of r19's routed database, beside the release run (4
threads). On r19 it adds 32 hold buffers and opens 64 nets. Its first
detailed route came to 4 violations and stopped with the same tool line as
before::

    [INFO DRT-0195] Start 4th guides tiles iteration.
    [ERROR DRT-1231] Pin g_output\[3\].u_lane.g_half\[0\].value\[4\]$_DFF_P_/SE does not have access point
    [INFO FLW-0959] DRT-1231 at g_output\[3\].u_lane.g_half\[0\].value\[4\]$_DFF_P_/SE: the wires of net5403 are removed.
    [WARNING FLW-0950] Detailed route attempt 1 stopped with DRT-1231; 1 nets opened, route again.

The second route ran to the router's last iteration (64) and ended with
the same four markers that the first had left, all on net5403::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M2     M3
    Recheck              2      2
    Took 4292 seconds: detailed_route ... -droute_end_iter 64
    violation type: Recheck  srcs: net:net5403  on M2 and M3 at x = 360.2 and 363.1 um, y = 503 um
    [INFO FLW-0930] After the repair: hold fast WNS 5.0 ps TNS 0.0 ps   (before: -5.7 ps against the tiles' mean)
    [INFO FLW-0930] After the repair: setup slow WNS 35.7 ps TNS 0.0 ps

net5403 is a scan-enable leaf that the ECO did not touch: its driver
(``place5404``) and the flop whose SE pin has no access point sit where they
sat in r19's final database, and the ECO placed none of its 32 buffers
within 4 um along the row and 1 um across of the flop (the cells there, read on both databases, are the same
at the same places). The installed OpenROAD thus finds no access point, in
an ECO session, for a pin that its own full route had reached, and does not
close the net once it is opened. The repair itself does what the stage
needs (32 hold buffers, only the 64 touched nets and the named one routed
again, hold from -5.7 to +5.0 ps at FF, setup unchanged); the route is not
clean, so ``TOP_ECO_REPAIR`` stays 0. What stands in: the ECO's threshold
swaps and leaf swaps on the routed database, which closed r23's last hold
miss, and timing margin taken before routing. The trial took 162 min at 4
threads, 72 min of it in the second route. An earlier start of this trial was stopped for memory at the
top's sign-off (above). The tile's ECO, which inserts hold buffers and
routes only the nets it touched, ran clean in the release run (5 buffers,
112 nets, 0 violations at its end).
