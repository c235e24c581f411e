===========================================================================
r40 and r41: the layout of the QR rotation, AXI valid and scan-enable fixes
===========================================================================

Main's three fixes after release 1.1 change the tile's RTL (the QR
diagonal's root mantissa, 168 more flops a tile), the strip's RTL (the AXI
valids gated by ``axi_rst_n``) and the constraints of both levels (the
bound from ``axi_rst_n`` to the two valids, and the scan enable timed in
``shift``). r40 was the first layout of them; r41 is the layout with the
flow fixes that r40's misses asked for.

The tests that failed before each fix and pass after it
-------------------------------------------------------

Each fix came with a test of the project's own, run first on the design as
it stood (the commit messages of the test and the fix give the logs):

.. list-table::
   :header-rows: 1

   * - Fix
     - Test
     - Before the fix
     - After the fix
   * - QR rotations from the stored root of the energy (a89ad2a)
     - case ``small_leading`` in the bench's ``special`` run, and the
       model check's "small leading entries" (480 matrices with cond(H)
       below 10, and the matrix of the fault report) (71458e2)
     - model check FAIL: worst R error 1.53e-01 (limit 9.8e-04), R off by
       more than 1% of its largest entry in 212 of 480, r_22 = 1768 * 2^4
       against 34,641; the generator stops on its assertion r_22 = 2165
     - model check PASS, the cases regenerated from the corrected model;
       bench PASS (``special`` included) at both levels in CI and in r41's
       sign-off, and the gate-level simulation of r41's final netlists
   * - AXI valids low with ``axi_rst_n`` (dad9af5)
     - bench assertion that both valids are low at every ``axi_clk`` edge
       with ``axi_rst_n`` low, and the directed reset of ``reset_axi``; the
       four-state run checks both from time 0 (021345e)
     - bench FAIL, 14 of 16: ``reset_axi`` saw BVALID and RVALID high at
       ``axi_clk`` edges 1, 2 and 3 of the reset; four-state FAIL,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` unknown with ``axi_rst_n`` low
       at 0.509 ns
     - bench PASS (16 of 16 at the top) in CI and in r41's sign-off;
       four-state run PASS on r41's final netlists (below)
   * - Scan enable timed in ``shift`` (a37d8eb)
     - flat timing in ``shift``: every SE pin of a scan flop or clock gate,
       strip and tiles, must have a timed path from ``scan_en`` (8b008f3)
     - on release 1.1's layout (r39) with r39's constraints: FAIL, 0 of
       78,633 scan-enable pins timed; sign-off's ``shift`` reports no path
       from ``scan_en``
     - on r39's layout with the new constraints: all 78,633 timed, +22.8 ps
       at SS (flat); on r40 and r41, laid out with the flow's new bound:
       below

r40: the first layout of the fixes
----------------------------------

r40 was ``make signoff`` on a clean clone of 7365a53 with an empty
``build/``, the tile at 10 threads and the top at 12.
Its databases and logs were on the machine that was replaced before this
record was written, so no layout picture of r40 is committed; the figures
below are those read off its logs and reports while they stood, and the
changes they led to are in the commits named.

The tile was signed off (SIGNOFF PASS, 25 checks). The top was not:
SIGNOFF FAIL on two checks, every other check passing:

* ``slack``: setup in ``func`` at SS -5.0 ps at one of 15,042 endpoints,
  from ``u_input_writer.beat_data[97]`` to ``u_normalizer.or_1[6]``. The
  top's ECO mended only hold and slew, and had undone a hold swap of the
  launching flop because of this miss.
* ``clocks``: port registers 52.7 ps at TT and 54.5 ps at FF from their
  mean (50.9 allowed). Three of 637, ``u_output_port.mvo_addr[7]``,
  ``[8]`` and ``[2]``, sat on a leaf of the output port's gated clock 71 um
  from its branch buffer ``clkbuf_1_1_1``, which drove 11 leaves over
  165 um on the minimum width: 71 ps of wire delay and 211 ps of slew at
  FF on that branch.

Its own checks: flat timing FAIL in ``func`` at SS (setup -5.0 ps, the
same endpoint; hold +25.0 ps at SS and +3.2 ps at FF; ``shift`` setup
+775.3 ps, hold +25.0 and +3.2 ps); the tile's clock spread FAIL at
42.4 ps (at most 38.6); clock tree PASS (``clk`` 80,515 registers, 467.5
to 560.9 ps at SS, skew 93.4 ps; ``axi_clk`` 12.2 ps); channels, SLVT
shares, the tile's outline, scan flush (tile 4 chains of 4,681 flops, top
12 chains of 80,629) and four-state PASS.

The scan enable, timed for the first time in a layout: all 81,305
scan-enable pins had a timed path from ``scan_en`` (flat ``shift``), with
+1,665.8 ps of setup at SS and a longest delay of 1,171.1 ps, at
``u_tile_30/row[206]$_DFF_P_/SE``; hold +60.9 ps at SS and +33.4 ps at FF.
On r39's layout the same check had found the strip's enable tree, built
without timing, at 2,806 ps. The AXI path: ``axi_rst_n`` to
``s_axi_bvalid`` 193.7 ps at SS, slack +721.8 ps against the bound (2,034.5
ps less the 1,119 ps output delay); to ``s_axi_rvalid`` 189.8 ps, +725.7 ps.

The causes, and what changed for r41:

* The tile's spread. The trim stopped at 42.4 ps after 11 swaps because
  two leaves of the rotator's ``m2`` clock held the earliest registers
  0.1 ps apart, so that neither swap alone narrowed the spread. The trim
  now keeps a swap that moves the earliest register to another leaf while
  the spread grows by less than a 0.5 ps tie, and writes the best spread
  seen (e88e995). On a copy of r40's trimmed tile it went on to 37.6 ps in
  14 more swaps with setup and hold unchanged.
* The setup miss. The top's ECO now mends setup misses under 3 ps at SS by
  threshold flavor, one stage at a time, keeping a swap only where the
  endpoint gains, the worst setup does not fall and hold at FF keeps its
  margin (25f6978). On a copy of r40's routed top it swapped one RVT
  AND3x1 to LVT: setup -5.0 to +18.8 ps, and the hold swap of the
  launching flop was then kept (hold at FF +3.2 to +5.1 ps).
* The port window. Strip clock nets that drive only buffers, inverters and
  clock gates over a half perimeter above 60 um now take the H-tree's wide
  rule at global route (3dcf46f). Global route again on a copy of r40's
  clock-tree database put 37 nets on it; the flow's report then gave the
  port registers -33.3 to +49.4 ps at SS and -23.0 to +35.0 ps at FF from
  the ``clk`` registers' mean (r40 at that stage: +73.7 and +68.2 ps).
* The top's placement, clock tree, global route and ECO stamps now include
  the tile's timing views (5ee630b): a new tile view had left the
  floorplan's database byte for byte as before, so those stages would have
  kept the old tile's insertion delay.

A first start of r41 from copies of r40's builds was cut off when its
machine was shut down. r41 was then started again from nothing.

r41
---

r41 is ``make signoff NUM_CORES=10 TOP_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--record`` on a clean clone of 5ee630b
with an empty ``build/``, started at 16:43 on a machine of 15 cores, 47 GB
of memory and 72 GB of swap. CI (``.ci/run`` on a clean clone of 5ee630b,
PASS in 44 min) ran beside the tile's first hour, so the tile's times below
are longer than r39's. At about 18:21, while the tile was in detailed routing, the
``make signoff`` process and its shell were stopped, leaving the running
tile target to finish, and the rest of the target's recipe was run in the
same order by a script (``signoff-tile`` beside ``top-final``, then the
top's sign-off), with one change: the own checks started as soon as their
inputs stood (the tile's checks, its scan flush and the four-state run once
the tile's views were written; the channel and SLVT checks once the top's
GDS was written; flat timing, the clock tree and the top's scan flush at
the top's ``rtl`` check, three at a time), so that they would end sooner.

The tile
~~~~~~~~

The tile's flow up to the trim is r40's, and its spread before the trim,
47.3 ps, is r40's too::

    3_3_place  4 chains of 1,170 or 1,171 flops; 4,681 scan flops
    4_1_cts    Scan enable tree: 90 leaves and 10 branches for 4,715 enable pins; worst hold 77.9 ps at fast
               Inserted 913 + 202 hold buffers
    5_1_grt    Inserted 16 + 5 hold buffers
    5_4_eco    Before the ECO, slow: setup 13.55 ps, hold 21.38 ps; fast: setup 85.08 ps, hold 2.88 ps
               Inserted 5 hold buffers; ECO reroutes 43 nets.
               After the ECO, slow: setup 15.65 ps, hold 22.97 ps; fast: setup 85.51 ps, hold 4.65 ps

The trim with the tie rule, from r40's 47.3 ps::

    [INFO FLW-0991] Tile registers at SS: 47.3 ps spread before the trim, target 38.0 ps.
    [INFO FLW-0995] Swap clkbuf_leaf_13_u_rotator.m2_clk BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L: spread 47.3 -> 44.1 ps.
    ...         (21 more swaps of the rotator's m2 leaves, 11 of them ties that left the spread as it was)
    [INFO FLW-0995] Swap clkbuf_leaf_4_u_rotator.m2_clk BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L: spread 41.3 -> 39.0 ps.
    [INFO FLW-0995] Swap clkbuf_leaf_18_u_rotator.m2_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: spread 39.0 -> 38.3 ps.
    [INFO FLW-0995] Swap clkbuf_leaf_21_u_rotator.m2_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: spread 38.3 -> 37.6 ps.
    [INFO FLW-0996] Tile registers at SS: 37.6 ps spread after 25 swaps.
    [INFO FLW-0998] After the trim, slow: setup 20.07 ps, hold 25.00 ps
    [INFO FLW-0998] After the trim, fast: setup 89.30 ps, hold 3.91 ps
    views     Clock insertion at slow: mean 209.4 ps, 189.1 to 226.7 ps over 4681 registers.
              Clock insertion at fast: mean 139.6 ps, 124.5 to 151.1 ps; at typ: mean 164.4 ps, 148.0 to 177.8 ps.

The same 25 swaps and figures as the trim tried on a copy of r40's tile.
The tile's views were written at 19:53, 190 min after the start.

Sign-off of the tile (``signoff run signoff/qrd_tile.toml -j 3 --record``,
beside the top's build, 50 min)::

    SIGNOFF PASS qrd_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup +15.7 ps at SS, hold +4.8 ps at FF, power 24.97 mW, cell area 6,081.7 um2, ir 0.38%,
    port skew 20.5 ps, clock-pin slew 25.3 ps, wire 209,605 um, 40,811 cells synthesized

Its own checks, once its views stood (19:54 to 20:00)::

    PASS: SLVT is 8.4% of 41657 cells, at most 28%
    Utilization 57.0% (target 58%)
    PASS: floorplan and scan targets met
    Tile clock at SS: 189.1 to 226.7 ps over 4681 registers, spread 37.6 ps, at most 38.6 ps
    PASS: tile clock spread
    SCAN PASS qrd_tile: 4 chains, 4681 flops on them, every chain flushed 256 shifts
    FOURSTATE PASS   (checked 610 clk edges, 303 axi_clk edges, 8 axi_clk edges in reset)

The top
~~~~~~~

Synthesis (23,875 cells, macros included) from 19:54, placement from
19:58. The flow's own report (``report.tcl``; the port-register lines count
every register that a port or the scan enable drives, 5,619, and measure
from the ``clk`` registers' mean, not from the port registers' own, as
sign-off does)::

    3_place   setup slow +55.0 ps, hold fast -6.9 ps (before the tree)
    4_cts     3,956 hold buffers; setup slow +0.3 ps, hold fast +15.0 ps
              clk flops 632.4 ps mean at SS, 85.7 ps spread (estimated wires)
    5_1_grt   32 long branch nets of the strip's trees on the wide rule; 1,079 hold buffers
              setup slow +24.1 ps, hold fast +11.3 ps, hold slow +38.6 ps
              clock SS: tile pins 273.6 ps mean, 8.8 ps spread; clk flops 523.6 ps mean, 77.1 ps spread
              clock FF: clk flops 303.6 ps mean, 62.4 ps spread
              port registers -27.1 to +50.0 ps at SS, -21.3 to +41.1 ps at FF from the clk registers' mean
              (r40 at this stage: up to +73.7 and +68.2 ps)

Detailed routing began at 20:40 and ran slower than r39's (its first
iteration alone took about 45 min, as long as the whole of r39's).

Its iterations left 11,385, 1,435 (21:49), 919 and 115 violations (22:17). The run was
stopped there for lack of time, before the top's ECO, final stage, sign-off and own
checks, so r41 does not sign off the top, and none of r40's two top misses
is shown mended on a full layout yet; the copies of r40's databases named
in the changes above are the only evidence for the ECO's setup swap and the
wide rule's effect on the port window.

The routed tile:

.. image:: pictures/r41_qrd_tile_routed.png
   :width: 360
   :alt: qrd_tile of r41 routed, M1 to M6

No picture of r41's top is committed, since its routing did not end.

The tile's sign-off with ``--record`` renewed the tile's rows of
``runs/signoff.csv`` in the run's clone (cell area 6,081.7 um2, setup
15.654 ps, hold 4.81 ps, power 24.9646 mW, 40,811 cells synthesized,
23,962 timed endpoints, 209,605 um of wire). They are not committed, so
that the file stays release 1.1's at both levels until a run signs off
both.

Left open
---------

* The top of r41 (or of a later run of 5ee630b): routing, ECO, sign-off,
  the own checks, and with them the AXI path and the scan enable's figures
  on a layout that is signed off.
* The tile's constraints say in a comment (Neighbour budgets) that the top
  holds the scan enable constant in both timed modes; since the scan
  enable is timed in ``shift`` that is no longer true. Mending the comment
  changes the tile's stamped inputs and reruns the tile, so it was left for
  the next change that rebuilds the tile.
* The flow's report counts 5,619 port registers at the top, since the
  registers that the scan enable drives are now timed from a port; sign-off
  counts 637. Its window line is therefore not sign-off's figure.
* The top's clock-pin slew at TT (53.7 ps of 60 on r38 and r39), the top's
  hold margins by class, and its sign-off's memory (two Yosys reads at
  once), as listed after release 1.1.
