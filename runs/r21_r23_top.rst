==================================================================
r21 to r23: the port window, the bends and the ECO's route
==================================================================

r19's top failed sign-off on one item, the clk port registers' window at FF
(51.36 ps against 50.863 ps), and six tile-to-tile nets bent by 0.096 um.
These runs rebuild the top from its clock stage (r21), from its global route
(r22, stopped) and from its ECO (r23) on tile r18's views, which did not
change. The ECO's handler of DRT-1231 was tried again on a copy of r19's
routed database.

The clock stage (commit 74aefc5)
--------------------------------

The flow's stage reports now give the port registers' offsets from the clk
registers' mean at SS and FF (``flow/top/report.tcl``): the port registers
are the clk registers at the end of a timed path from a non-clock input or at
the start of one to an output, 639 of them (sign-off counts 637). It is the
stage's estimate, on the stage's parasitics, and it does not replace
sign-off's item. On r19's databases it read::

    4_cts     SS -38.9 to +54.8 ps, FF -26.4 to +48.1 ps, latest u_input_writer.beat_data[60]
    5_1_grt   SS -27.8 to +55.9 ps, FF -18.0 to +50.5 ps
    6_final   SS -31.8 to +51.6 ps, FF -20.9 to +47.4 ps   (sign-off: 48.7 ps at SS, 51.36 ps at FF)

Reading r19's clock stage (``4_cts.odb``, the late port registers with the
chain of drivers above them) showed more than r19's record said. The tree
builder's own level-4 nets were wide: ``clkbuf_4_4__f_clk_regs`` and
``clkbuf_4_5__f_clk_regs``, both at x = 70 um, drove leaves from x = 17 to
158 um, and the late registers sat on leaves 84 to 100 um from their
driver, while ``clkbuf_4_6__f``, ``clkbuf_4_7__f`` and others of the same
level sat within 20 to 35 um. The leaf split's copies (``clk_clone15``) only
stretched such a net further. Three versions of the clock stage were run to
the clock stage's report (4 min each, 12 threads):

.. list-table::
   :header-rows: 1

   * - Version
     - Port registers at SS / FF (ps)
     - clk spread at SS / FF (ps)
     - Kept
   * - r19's stage
     - -38.9 to +54.8 / -26.4 to +48.1
     - 91.0 / 69.8
     - no
   * - copies of a split leaf hang on the tree buffer's input pin that
       minimizes the arrival difference plus 0.5 ps per um
     - -38.6 to +48.2 / -26.5 to +42.4
     - 91.0 / 69.8
     - no: the tree builder's far leaves stay late
       (``g_output[0].u_lane.half_full[1]`` at +48.2)
   * - in addition, every leaf whose input arrives 8 ps after its source's
       median moves to any tree point whose arrival plus 0.3 ps per um is
       nearest the median
     - -50.3 to +73.1 / -34.4 to +66.4
     - 128.8 / 106.2
     - no: 51 leaves moved, some onto upper levels far away
   * - in place of that, every leaf more than 40 um from its input net's
       driver moves to the nearest driver of the same level, source and
       polarity within 40 um whose output arrives within 10 ps of the old
       driver's at SS, the farthest leaves first, at most four to a driver
     - -37.8 to +40.8 / -25.5 to +34.4
     - 81.9 / 59.9
     - yes (16 leaves moved, 46 far leaves found no such driver)

The kept version is ``clock_rehang_leaves`` and ``clock_parent`` in
``flow/top/clock_htree.tcl``, called after the leaf split. The clock stage
inserted 2,798 hold buffers (r19: 4,397).

r21 (top, commit 74aefc5, 12 threads)
-------------------------------------

``make top-final TOP_CORES=12`` from the clock stage, beside the ECO trial
below and other work on the machine::

    4_1_cts   3 min 54 s; 16 far leaves moved; 2,798 hold buffers
    5_1_grt   25 min 11 s; 539 hold buffers; the strip's balance against the tiles
              alternated between 533.5 and 554.3 ps (tiles 543.9 ps) until its step
              limit and ended 10 ps late (r19: 6 ps early)
    5_1 report setup slow +3.2 ps, hold fast +14.6 ps;
              port registers SS -20.8 to +43.2 ps, FF -17.6 to +37.4 ps
    5_2_route 53 min 20 s, 0 violations, 14.3 GB
    5_4_eco   Tiles' flops 327.8 ps, reference 309.6 ps at FF: gap 18.2 ps for 292 outputs
              (r19: 37.0 ps); with the outputs' hold against the tiles: hold fast -1.1 ps;
              2 threshold swaps; after them setup slow +57.0 ps, hold fast +5.1 ps
    6_report  port registers SS -23.9 to +40.7 ps, FF -18.7 to +34.9 ps;
              clk flops 73.7 ps spread at SS, 57.7 ps at FF; tile pins 5.6 / 7.3 ps

Own checks on r21's final database::

    make check-channels: 2736 tile-to-tile connections, longest 8.592 um; the same
                         6 bend 0.096 um; 424 strip-to-tile connections, longest 3.621 um
    make check-vt-top:   PASS, SLVT 7.0% of 31355 cells

Sign-off (``signoff run signoff/qrd_top.toml -j 6 --record``, every check),
stopped after 38 minutes when the machine ran out of memory (two Yosys sessions
of the run, about 30 GB each, beside r22's route and the ECO trial below);
the items finished by then::

    PASS  lock, size, design, structure, equiv, grid, placement, crossings, parasitics,
          electrical, corners, slack, lvs, coverage, bench, macros, power, constrained,
          exceptions, sdc, routing, ir, gatesim
    FAIL  clocks  16 of 17 items passed
          fail pending/port_skew/func/FF/clk: nothing fails under the pending row
          qrd_top:clocks:port_skew/func/FF/clk: remove the row

The port window passed, so its row left ``signoff/pending``. A second
complete run on r21 was started without the row and stopped after 17 minutes
for r23, which rests on the same route; by then ``clocks`` had passed, with
``slack``, ``lvs``, ``crossings`` and 13 other items.

r22 (top, stopped): the global route's grid origin
---------------------------------------------------

r21 bent the same six tile-to-tile nets as r19. Reading r19's routed
segments (``6_final.def`` and the database) gave the cause:

* The six pins sit on M4 tracks at y = 190.380 um (``rot_in_w_k[1]`` of
  tile row 2) and y = 318.060 um (``rot_in_w_s_im[14]`` of tile row 1),
  which are 334 and 558 times the global route's 0.57 um cell, so each pin
  track lies exactly on a cell line, and each net's guide is one cell row
  whose lower edge is the pin track.
* Each bent wire leaves the pin track by two tracks through M3 and returns
  to it only at x = 114.570, 226.290, 230.280 and 342.000 um, all cell lines
  n = 201, 397, 404 and 600, which are 5 more than a multiple of 7, as are
  the rows 334 and 558. These look like the edges of the detailed router's
  work regions; the router's source is not on the machine, so this reading
  of its regions is an inference from the coordinates.
* Nothing else lies on the line: no other net's M3, M4 or M5 wire between
  y = 190.2 and 190.7 um in those channels, no power on M4, no cells in the
  channel stretches, no blockage; all pins are on the top's M4 tracks.
* 27 crossings have a pin track on a cell line; only the six on lines 5
  more than a multiple of 7 bent.

r22 gave the global router ``-grid_origin {1 1}`` (``GLOBAL_ROUTE_ARGS`` in
``flow/top/route.mk``), which would keep every cell line 1 nm off every
track. It ran from r21's clock stage in a second work folder on 8 threads.
The stage log shows the argument::

    global_route -congestion_report_file ... -congestion_iterations 30
      -congestion_report_iter_step 5 -verbose -grid_origin "1 1"

but the detailed router read the grid from the database unchanged::

    [INFO DRT-0176] GCELLGRID X 0 DO 802 STEP 570 ;
    [INFO DRT-0177] GCELLGRID Y 0 DO 894 STEP 570 ;

and the global route's report and the detailed route's violation counts
matched r21's to the last figure (setup slow +3.2 ps; 8,266 and 7,170
violations at 20% and 30% of the second pass), so the run was stopped. An own
session on r21's clock-stage database showed the same: after
``global_route -grid_origin {1 1}`` the database's grid still starts at 0,
and a grid set by hand (``resetGrid``, ``addGridPatternX 1 802 570``) is set
back to 0 by the next ``global_route``. The route.mk change was not kept.

r23 (top, commit 68c7bb3): r21's route with straight crossings
---------------------------------------------------------------

A new ECO step, ``flow/top/straighten.tcl``, runs after the timing ECO: each
net that joins two facing tile pins on one layer and track, and whose wire
leaves that track, loses its wire and gets one segment from pin centre to pin
centre, when no other shape on that layer lies within the layer's spacing of
it. r23 reran the ECO and final stages on r21's routed database
(``make top-final TOP_CORES=12`` in a copy of r21's work folder, 8 min 21 s)::

    5_4_eco        the same 2 threshold swaps as r21; setup slow +57.0 ps, hold fast +5.1 ps
    5_4_straighten 2736 tile-to-tile crossings between facing pins; 6 off their line;
                   6 drawn straight, 0 left as routed (east_k[25], [29], [33] and
                   east_s_im[212], [230], [248], 8.160 um each)
    6_report       as r21: port registers SS -23.9 to +40.7 ps, FF -18.7 to +34.9 ps

The step's check for shapes in the way found none on these six, so its
branch that leaves a net as routed has not been exercised on a real database.

Own checks on r23's final database::

    make check-channels: Tile to tile: 2736 connections, longest 8.160 um
                         Tile to strip: 424 connections, longest 3.621 um
                         PASS: every channel crossing is straight and at most 1.5 channel widths long
    make check-vt-top:   PASS: SLVT is 7.0% of 31355 cells, at most 28%

With that, the channel row left ``signoff/pending``, which is now empty.

Sign-off of r23 (``signoff run signoff/qrd_top.toml -j 6 --record``, every
check, 88 min 36 s beside the own checks, the hand-off and the ECO trial)::

    PASS  28 checks, slack, clocks, lvs, drc, mutants, ir, power and goals among them
    ERROR rtl  0 of 1 items passed
          error run: read_slang: yosys exited with -9: no output
    SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: rtl

Exit status -9 is the kernel's kill: the machine had run out of memory, with
the run's two Yosys sessions (``rtl`` and ``mutants``, about 30 GB each)
side by side with the other work. ``rtl`` passed on r19's sign-off run, and
r23 changes no RTL. The complete run was repeated alone:

``signoff run signoff/qrd_top.toml -j 10 --record``, every check, 54 min 7 s,
with only the paused ECO trial beside it::

    SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack   setup/func/SS +0.066464 ns (mvo_ready to the output port's clock gate);
            hold/func/FF +0.005127 ns (input bank 2's read data to reader 2's delay line);
            hold/shift/SS +0.024678 ns; output_hold/func/FF +0.028123 ns at mvo_data[104]
    clocks  port_skew/func/SS/clk 0.037259 ns, TT 0.037455 ns, FF 0.038907 ns
            (at most 0.050863), u_issue_queue.issue_count[4]$_DFF_P_/CLK; 0 of 637 over
            slew/func/TT 55.273 ps (at most 60) at u_output_port.mvo_exp[8] (r19: 40.614 ps)
    ir      drop/VDD 1.8401 %, drop/VSS 1.9161 % (at most 2)
    mutants 26 of 30 caught (86.667 %); control 19 of 20 (95 %)
    goals   PASS (die 233,209 um2, at most 234,000)
    figures: power_mw=459.85, placed_cells=31355, logic_cells=22491

The clock-pin slew at TT rose from 40.6 to 55.3 ps on the same output-port
register; its cause was not read, and it passes with 4.7 ps to spare.

Own checks on r23 (``make -j2 check-flat-timing check-clock-tree`` on the
sign-off run's parasitics, ``make verify-scan-top verify-fourstate``)::

    flat func FF hold:   WNS 5.1 ps, 0 failing endpoints, worst across tiles 23.1 ps
    flat shift FF hold:  WNS 5.1 ps, worst across tiles 23.1 ps
    flat func SS hold:   WNS 24.7 ps, worst across tiles 47.5 ps (shift the same)
    flat func SS setup:  WNS 18.0 ps, worst across tiles 234.1 ps
    flat shift SS setup: WNS 2468.7 ps
    PASS  flat timing in both modes at SS and FF
    clk: 77843 registers, insertion 473.5 to 566.6 ps, skew 93.0 ps (SS);
         382.4 to 451.2 ps, skew 68.8 ps (TT); 324.9 to 393.6 ps, skew 68.7 ps (FF)
    Tile clock pins: spread 5.5 ps (SS), 6.8 ps (TT), 8.4 ps (FF)
    SRAM clock pins: slew at most 16.9 ps at TT and 22.0 ps at SS
    PASS  clock tree in both modes at SS, TT and FF
    SCAN PASS qrd_tile: 4 chains, 4514 flops; SCAN PASS qrd_top: 12 chains, 77957 flops,
      every chain flushed 256 shifts
    FOURSTATE PASS

Against r19, the skew over every clk register fell at TT and FF (83.7 and
83.3 ps to 68.8 and 68.7 ps) and rose by 1 ps at SS (92.0 to 93.0 ps), and
the latest register moved from 562.6 to 566.6 ps at SS, 28.4 ps inside the
595 ps limit. Flat hold across tiles at FF rose from 20.6 to 23.1 ps.

``make handoff HANDOFF_RUN='tile r18, top r23'`` (51 min, 2 threads) built the
hand-off from r23; its insertion-delay table is in *Scoria-QRD integration
notes*, Clocks and insertion delay. The top's LEF now obstructs the whole
outline, and each level's two modes are written out as read on the final
layout.

The ECO's routed repair on a copy of r19 (item still open)
-----------------------------------------------------------

The stage's repair (``TOP_ECO_REPAIR=1``, commit 74aefc5's handler) ran on a
copy of r19's routed database on 3 threads, beside the runs above::

    ECO: 32 cells added (0 by insert_buffer), 0 resized, 0 moved, 64 nets to route again.
    detailed_route: 722, 700, 698 and 4 violations after its first four passes
    [ERROR DRT-1231] Pin g_output\[3\].u_lane.g_half\[0\].value\[4\]$_DFF_P_/SE does not have access point
    [INFO FLW-0959] DRT-1231 at g_output\[3\].u_lane.g_half\[0\].value\[4\]$_DFF_P_/SE:
                    the wires of net5403 are removed.
    [WARNING FLW-0950] Detailed route attempt 1 stopped with DRT-1231; 1 nets opened, route again.
    detailed_route (attempt 2): 59 violations after its first pass, 9 at 90% of its second

The handler now reads the pin from the router's own lines and opens its net,
which r19's attempt could not. The trial was paused twice when the machine
ran out of memory, and stopped before its end to free the machine for a CI
run, so whether the second attempt ends clean is not known. The repair therefore stays off by default;
r21 and r23 needed only two threshold swaps in their ECO (hold at FF from
-1.1 ps to +5.1 ps against the tiles' mean).
