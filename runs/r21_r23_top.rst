========================================================
r21 and r22: the port window, the bends and the ECO route
========================================================

r19's top failed sign-off on one item, the clk port registers' window at FF
(51.36 ps against 50.863 ps), and six tile-to-tile nets bent by 0.096 um.
These runs rebuild the top from its clock stage (r21) and from its global
route (r22) on tile r18's views, which did not change. The ECO's handler of
DRT-1231 was tried again on a copy of r19's routed database.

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

Sign-off (``signoff run signoff/qrd_top.toml -j 6 --record``, every check)::

    FAIL  clocks  16 of 17 items passed
          fail pending/port_skew/func/FF/clk: nothing fails under the pending row
          qrd_top:clocks:port_skew/func/FF/clk: remove the row
