=================================================================
r38: both levels rebuilt from a clean checkout, as a closure run
=================================================================

r38 is ``make signoff NUM_CORES=10 TOP_CORES=12 SIGNOFF_JOBS=10
SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--record`` on a clean clone with an empty
``build/``, so that ``runs/signoff.csv`` holds figures that a release run
of the same flow can reproduce (r33 and r37 were built from earlier
stages at other thread counts). The clone was e883f6a with two commits of
main applied on top: the tile's clock spread trim (1eab32f) and the own
checks' scripts of that commit (the clock-tree check's slew report, no
driver without parasitics). Main's other flow changes since e883f6a are
comments and message IDs, and the ECO recipe's removal of its database
when the trim fails, so a clean build of main runs the same commands on
the same inputs. It is also the first route of 275ceb4, the M4 blockages
between the tile columns one row beyond the outermost crossing pins.

A first start on e883f6a alone was stopped once its tile was routed (the
tile came out exactly as r33, so its spread was 39.1 ps again) and its top
was in placement; the trim was then written and tried on that tile, and the
run started again from the tile's ECO stage.

The tile: r33 again, with its spread trimmed
--------------------------------------------

The tile's stages up to its timing ECO repeat r33 to the figure at 10
threads, although r33 had its clock stage at 4 threads and the rest at 12::

    4_1_cts   Inserted 993 hold buffers; ... Inserted 182 hold buffers             (r33: the same)
    5_4_eco   Before the ECO, slow: setup 14.53 ps, hold 23.76 ps                   (r33: the same)
              Before the ECO, fast: setup 104.43 ps, hold 3.47 ps
              Inserted 9 hold buffers; ECO reroutes 92 nets.
    views     Clock insertion at slow: mean 209.9 ps, 193.2 to 232.3 ps            (first start, untrimmed)

The clock spread trim (``flow/tile/clock_spread.tcl``, after the ECO in
the same stage) then moved three leaf buffers of the diagonal's ``s1``
stage from SLVT to LVT::

    [INFO FLW-0991] Tile registers at SS: 39.2 ps spread before the trim, target 38.0 ps.
    [INFO FLW-0995] Swap clkbuf_3_7_0_u_diagonal.s1_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L: spread 39.2 -> 38.6 ps.
    [INFO FLW-0995] Swap clkbuf_3_4_0_u_diagonal.s1_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L: spread 38.6 -> 38.4 ps.
    [INFO FLW-0995] Swap clkbuf_3_5_0_u_diagonal.s1_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L: spread 38.4 -> 37.9 ps.
    [INFO FLW-0998] After the trim, slow: setup 19.00 ps, hold 26.62 ps
    [INFO FLW-0998] After the trim, fast: setup 108.12 ps, hold 4.44 ps
    views     Clock insertion at slow: mean 209.9 ps, 194.5 to 232.3 ps over 4514 registers.
    own check Tile clock at SS: 194.5 to 232.3 ps over 4514 registers, spread 37.8 ps, at most 38.6 ps   PASS

The trim reads the spread as the views do, without the driving cells, so
its slacks are not those of sign-off. The earliest registers were the four
to eight flops under each of the diagonal's ``s1`` clock-gate leaves, 1 to 2
ps ahead of the next leaves, and the latest the five behind
``clkbuf_leaf_111_clk_regs`` (``delay_valid``). The same trim, tried by
hand on the first start's routed tile with the committed script, gave the
same three swaps and the same 37.8 ps.

Sign-off of the tile (``signoff run signoff/qrd_tile.toml -j 3 --record``,
beside the top's build)::

    SIGNOFF PASS qrd_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup +14.4 ps at SS, hold +4.4 ps at FF, power 24.08 mW, cell area 5,993.4 um2, ir 0.38%,
    port skew 23.1 ps, clock-pin slew 26.9 ps at TT, wire 205,408 um

Against r33, ``runs/signoff.csv`` moves only in the power (24.0778 against
24.0814 mW).

The top
-------

The top was built on those views from synthesis (12 threads; floorplan to
GDS 77 min, 41 of them in detailed routing)::

    2_1       M4 between tile columns: 1440 blockages around the facing pins' tracks in 12 channels.
              Rows between tile columns: 1445 rows cut at the rotation pins, 189 row spans kept in the middle bands.
    4_1_cts   clk flops: 387.6 ps mean, 71.2 ps spread at SS after the trims; Inserted 3305 hold buffers  (r37: 3,760)
    5_1_grt   clk flops: 645.4 ps mean, 51.9 ps spread at SS after the trims; Inserted 1633 hold buffers  (r37: 1,270)
              overflow 0 / 0 / 0
    5_2_route first pass 9,618 violations, 0 at the end (r37: 9,856, 0)
    5_4_eco   Routed: setup slow WNS 38.4 ps, hold fast WNS 2.2 ps
              Tile clock pins at SS: 14.9 ps spread before balancing, 9.4 ps after 10 leaf swaps
              5 threshold-voltage swaps; after them hold fast WNS 5.0 ps
    straighten 2736 tile-to-tile crossings between facing pins; 0 off their line
    report    port registers 639, -33.1 to +37.9 ps from the clk registers' mean at SS (window 50.9)

Every crossing came out on its line, so the blockages that reach one row
beyond the outermost crossing pins (275ceb4) kept the H-tree's jog off
``east_valid[18]``, which r37 had bent within the check's tolerance.

Sign-off of the top (``signoff run signoff/qrd_top.toml -j 10 --record``,
with the own checks beside it from its ``rtl`` check on)::

    SIGNOFF FAIL qrd_top (not signed off): 27 passed; failed: mutants
    ERROR mutants   0 of 1 items passed, 340 s
                    error run: Yosys cannot read the RTL: 2. Executing SLANG frontend.
    kernel          Out of memory: Killed process 23699 (yosys.bin) total-vm:30823932kB, anon-rss:10470644kB
    slack           setup +31.2 ps at SS (mvo_ready to the output port's clock gate), hold +6.2 ps at FF
    clocks          port registers 35.2 ps at SS, 34.0 ps at TT, 34.3 ps at FF (at most 50.9);
                    clock-pin slew 53.7 ps at TT, u_output_port.mvo_data[144] (at most 60)
    ir              VDD 1.72%, VSS 1.74% (at most 2.0%), at the output SRAM banks
    goals           die 224,604 um2 (at most 225,000 and 234,000)
    drc, lvs, routing, levels, rtl, equiv, bench, coverage, gatesim: PASS
    figures         cell area 4,555.7 um2, wire 270,518 um, power 455.63 mW

Every check of the design passed but the mutant check, whose Yosys read
of the RTL was killed by the kernel for memory 340 s in, while the run's own
RTL read and its four Verilator builds ran beside it: the machine has 47
GB, and the sign-off ran with nothing else beside it at that time. r37's
and r24's sign-off runs passed the same check at the same ``-j 10``. The
mutant check was then run again alone (below).

Own checks
----------

``make signoff`` ran them beside the top's sign-off from its ``rtl`` check
on, two at a time (58 min); every one passed::

    flat func FF hold: WNS 4.4 ps, worst across tiles 28.5 ps          flat shift FF hold: WNS 4.4 ps, 28.5 ps
    flat func SS hold: WNS 26.6 ps, worst across tiles 58.0 ps         flat shift SS hold: WNS 26.6 ps, 58.0 ps
    flat func SS setup: WNS 17.7 ps, worst across tiles 129.3 ps       flat shift SS setup: WNS 2434.6 ps
    Parasitics: 0 drivers with loads left out, 0 loads behind a tile port   (every session)
    SS  clk: 77843 registers, insertion 477.2 to 553.7 ps, skew 76.5 ps; axi_clk 521.5 to 534.7 ps, skew 13.2 ps
        worst register clock-pin slew 57.3 ps at u_output_port.mvo_data[144]$_DFF_P_/CLK
        Tile clock pins: 267.4 to 276.8 ps, spread 9.4 ps
    TT  clk: insertion 373.0 to 439.5 ps, skew 66.4 ps; tile clock pins 10.2 ps apart; slew 53.7 ps
    FF  clk: insertion 317.0 to 382.1 ps, skew 65.1 ps; tile clock pins 11.4 ps apart; slew 53.1 ps
        (the same figures in shift; PASS at every corner in both modes)
    Tile to tile: 2736 connections, longest 5.568 um; tile to strip: 424 connections, longest 3.453 um   PASS
    SLVT 6.7% of 31784 cells at the top, 5.5% of 41251 in the tile                                     PASS
    tile utilization 56.2% (target 58%)                                                                 PASS
    SCAN PASS qrd_tile: 4 chains, 4514 flops;  SCAN PASS qrd_top: 12 chains, 77957 flops; 256 shifts each
    FOURSTATE PASS

The tile's clock spread check of main (``scripts/tile_clock_spread.py``)
is not in the clone's ``check-tile-final``; it was run by hand on r38's
slow view log and passed (37.8 ps, above).

``make signoff`` took 3 h 05 min from the tile's ECO stage (the first
start had built the tile to its route): the tile's ECO, trim, final stage
and views 34 min, the top from floorplan to GDS 77 min beside the tile's
sign-off (30 min), the top's sign-off 41 min, and the own checks, started
12 min into it, 31 min after it. The make exited with status 2, from the
top's sign-off alone.

The mutant check alone
----------------------

``signoff run signoff/qrd_top.toml --only mutants -j 10 --out
build/signoff/top_mutants`` on r38's build, once the own checks had ended,
with nothing else running::

    PASS  mutants      2 of 2 items passed, 814 s
          all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
          control  95 % (at least 70), 19 of 20 caught (1 set aside)
    SIGNOFF PARTIAL qrd_top (not signed off): 1 passed

The survivors are the four of the full draw and the one of the control
draw that the notes of ``runs/README.rst`` describe (an overflowing ``s``'s
sign flag, a Booth digit of ``c``, a left realignment of 16, a context bit
that is always 0, and tile (2, 2)'s result valid after reset). Alone the
check took 814 s, against 2,649 s within r37's full run.

Self-test of the own checks
---------------------------

``make checks-selftest`` of main (d73f228's script) on r38's build (the
top's placed database, both sign-off folders' netlists and parasitics, the
tile's slow view log; the tile's placed database from ``build/tile``, whose
placement r38 repeats)::

    ok     tile_spread: pass            ok     tile_spread_wide: fail       ok     tile_spread_missing: fail
    ok     flat: pass                   ok     flat_unannotated: fail       ok     clock_tree_heavy: fail
    20 passed, 0 failed

Every check passed its good input and failed each bad one for its planned
reason, among them the tile's spread check on a log 5 ps wider and flat
timing on a tile SPEF with one net removed.

Before and after
----------------

.. list-table:: Release 1.0 (tile r18, top r23) and r38
   :header-rows: 1

   * - Figure
     - 1.0
     - r38
   * - hold buffers, tile
     - 3,335, 243.1 um2
     - 1,211, 88.3 um2 (as r33)
   * - tile cells and taps, utilization
     - 6,193.1 um2, 57.6%
     - 6,038.3 um2, 56.2%
   * - tile clock spread at SS (views)
     - 38.6 ps
     - 37.8 ps
   * - die
     - 457.488 x 509.76 um = 233,209 um2
     - 450.144 x 498.96 um = 224,604 um2
   * - setup at SS, sign-off (tile, top)
     - +19.1 ps, +66.5 ps
     - +14.4 ps, +31.2 ps
   * - hold at FF, sign-off (tile, top)
     - +4.8 ps, +5.1 ps
     - +4.4 ps, +6.2 ps
   * - ``clk`` insertion and skew at SS (own check)
     - 473.5 to 566.6 ps, 93.0 ps
     - 477.2 to 553.7 ps, 76.5 ps
   * - tile clock pins at SS, TT, FF
     - 5.5, 6.8, 8.4 ps
     - 9.4, 10.2, 11.4 ps
   * - top port registers at SS (sign-off)
     - 37.3 ps
     - 35.2 ps
   * - clock-pin slew at TT (tile, top)
     - 27.1 ps, 55.3 ps
     - 26.9 ps, 53.7 ps
   * - IR drop (tile, top)
     - 0.40%, 1.92%
     - 0.38%, 1.74%
   * - power on the workload (tile, top)
     - 24.3 mW, 459.8 mW
     - 24.08 mW, 455.6 mW
   * - SLVT share (tile, top)
     - 5.2%, 7.0%
     - 5.5%, 6.7%

The 1.0 skew of 93.0 ps was read before the own checks counted the wire
into each tile; r25 (= r23) read again with it gave 78.0 ps in the
insertion-delay script.

Left open
---------

* The release run: ``make signoff ... SIGNOFF_RECORD=--release`` on a
  clean checkout of main, which must reproduce these figures, then ``make
  handoff``, the integration notes' insertion-delay table and the README's
  release section.
* The top's sign-off at ``-j 10`` can lose its mutant check to the
  kernel's OOM killer on this 47 GB machine, as here; r24 and r37 passed it
  at the same setting. A release run needs the check to pass within the
  one sign-off run.
* The top's clock-pin slew at TT is 53.7 ps (r37: 33.7 ps), again on a leaf
  of the output port's gated clock; 57.3 ps at SS. Not worked on.
* The top's hold buffers: r38's flow inserted 4,938 (r37: 5,030, 1.0:
  4,440); the rise on the output lanes' paths to the output port (r37's
  classification) and the top's margins by class were not worked on.
