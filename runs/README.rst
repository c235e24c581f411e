====
Runs
====

One row for every run that decided something. Up to r06, timing is at SS
(0.63 V, 100 C) in ``func`` with 5% OCV derates and 31 ps setup uncertainty,
hold at FF with 8 ps, before the clock tree (ideal clocks), and top-level
figures rest on the tile's placed abstract and on typical-only SRAM views,
so they are estimates. From r07 on, the figures are those of the signoff
command on the routed database (extracted parasitics, propagated clocks),
or of the flow's own report where no sign-off run is named. Overflow is
that of global routing and DRC the detailed router's count at its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, D
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Source
   * - r01
     - tile, 8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,384 cells, 5,739.6 um2
     - tile RTL draft before aea3c53
   * - r02
     - tile, 8
     - detailed placement
     - -5.95
     - -12.9
     - -61.7
     - not run
     - not run
     - 105.84 um square
     - tile RTL draft before aea3c53
   * - r03
     - top, 8
     - detailed placement
     - +13.2
     - 0
     - -11.9
     - 0 (estimate)
     - not run
     - 457.488 x 509.76 um, 23,891 own cells
     - 5fb53b8 strip, r02 abstract
   * - r04
     - tile, 8
     - detailed placement
     - +1.55
     - 0
     - -60.4
     - not run
     - not run
     - 41,257 cells, 5,576.7 um2, 55.1%
     - aea3c53 (comments differ)
   * - r05
     - tile, 6
     - detailed placement
     - -1.49
     - -5.26
     - -60.3
     - not run
     - not run
     - 40,493 cells, 5,464.2 um2, 53.7%
     - 997dae1
   * - r06
     - top, 6
     - detailed placement
     - +124.9
     - 0
     - -11.9
     - not run
     - not run
     - 457.488 x 509.76 um, 24,001 own cells
     - 997dae1, r05 abstract
   * - r07
     - tile, 6
     - GDS (partial sign-off)
     - +11.4
     - 0
     - -13.7
     - 0
     - 0
     - 6,133.6 um2 cells
     - 3a064b2 and later flow edits
   * - r09
     - tile, 6
     - GDS, SIGNOFF PASS
     - +13.5
     - 0
     - +5.2
     - 0
     - 0
     - 44,297 cells, 6,215.5 um2, 58.2%
     - 76a960c
   * - r10
     - top, 6
     - GDS (sign-off run stopped)
     - +35.7 (flow, extracted)
     - 0
     - -4.1 (FF, flow)
     - 0
     - 0 (router); sign-off routing check failed
     - 457.488 x 509.76 um
     - 7c58e53, tile views before routing
   * - r11
     - top, 6
     - GDS, sign-off FAIL (open items)
     - +32.8 (flow, extracted); flat +12.2
     - 0
     - +4.3 (FF, flow); flat -1.8; shift -83.7
     - 0
     - 0
     - 457.488 x 509.76 um, 31,117 own cells
     - e7cd022, tile views before routing
   * - r12
     - top, 6
     - GDS, sign-off FAIL (clock-pin slew open; stale pending rows)
     - +17.8 (sign-off, SS)
     - 0
     - +5.2 (FF); shift +28.4 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 31,550 own cells
     - c65a4c1, routed tile r09's views
   * - r13
     - top, 6
     - GDS, sign-off FAIL (clock-pin slew, 4 pins)
     - +25.8 (sign-off, SS)
     - 0
     - +4.9 (FF); shift +15.2 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 31,766 own cells
     - 99ee541, routed tile r09's views
   * - r14
     - top, 6
     - GDS, sign-off FAIL (port-register clock window, 14 registers at SS)
     - +34.7 (sign-off, SS)
     - 0
     - +5.2 (FF); shift +25.8 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 22,491 cells by the sign-off size count
     - e72516a, routed tile r09's views

   * - r15
     - top, 6
     - stopped in detailed routing (a trim 55 um from its kept loads, 70.9 ps clock-pin slew at global route)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 457.488 x 509.76 um
     - working tree after e72516a
   * - r16
     - top, 6
     - GDS, SIGNOFF PASS (29 checks)
     - +24.5 (sign-off, SS)
     - 0
     - +5.1 (FF); shift +21.5 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 22,491 cells by the sign-off size count
     - bc4ffae, routed tile r09's views
   * - r17
     - tile, 6
     - ECO (stopped with the session)
     - +15.6 (flow, SS, before the ECO)
     - 0
     - +4.96 (flow, FF, before the ECO)
     - 0
     - not reached
     - 6,190.8 um2 routed, 57.59%
     - 03b9ef6
   * - r18
     - tile, 6
     - GDS, SIGNOFF PASS (26 checks)
     - +19.1 (sign-off, SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 6,193.1 um2, 57.61%, 3,335 hold buffers
     - 03b9ef6 (tile files as at 87cd15e)
   * - r19
     - top, 6
     - GDS, SIGNOFF FAIL (28 passed; clocks)
     - +27.2 (sign-off, SS)
     - 0
     - +5.4 (FF); shift +18.8 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 22,491 cells by the sign-off size count
     - 87cd15e with the ECO default of 6d3212b, routed tile r18's views
   * - r20
     - top, 6
     - ECO on r19's routed database, ``signoff --only clocks`` FAIL (not kept)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - port window at FF 51.18 ps (r19: 51.36 ps)
     - 6d3212b with an ECO change that was not kept
   * - r21
     - top, 6
     - GDS; sign-off stopped twice (memory, then for r23); ``clocks`` PASS once its pending row was gone
     - +57.0 (flow report, SS)
     - 0
     - +5.1 (flow report, FF)
     - 0
     - 0
     - port registers -23.9 to +40.7 ps at SS, -18.7 to +34.9 ps at FF (flow report); 6 bends
     - 74aefc5, from the clock stage, routed tile r18's views
   * - r22
     - top, 6
     - detailed route, stopped (the grid origin did not reach the database)
     - +3.2 (global route, SS)
     - 0
     - +14.6 (global route, FF)
     - 0
     - n/a
     - route identical to r21's
     - 74aefc5 with ``-grid_origin {1 1}`` in route.mk (not kept)
   * - r23
     - top, 6
     - GDS, SIGNOFF PASS (29 checks)
     - +66.5 (sign-off, SS)
     - 0
     - +5.1 (FF); shift +24.7 (SS)
     - 0
     - 0
     - 457.488 x 509.76 um, 22,491 cells by the sign-off size count; all crossings straight
     - 68c7bb3 on r21's route (ECO and final stages)
   * - r24
     - tile and top, 6
     - release run: both levels from a clean checkout to GDS, SIGNOFF PASS in release mode (tile 26, top 29 checks), own checks
     - tile +19.1, top +66.5 (sign-off, SS)
     - 0
     - tile +4.8, top +5.1 (FF); top shift +24.7 (SS)
     - 0
     - 0
     - equal to r18 and r23 (tile views byte for byte, top netlist and DEF)
     - ff5718b, clean checkout, empty build folder

   * - r25
     - tile and top, 6
     - GDS at both levels, rebuilt from ff5718b for the hold-buffer classes (no sign-off run)
     - tile +19.1, top +57.0 (flow, SS)
     - 0
     - tile +4.45, top +5.1 (flow, FF)
     - 0
     - 0
     - equal to r18 and r23 at every stage compared; tile 3,335 and top 4,440 hold buffers
     - ff5718b, empty build folder
   * - r26
     - tile, 6
     - global route (detailed route stopped): chains stitched by leaf
     - +21.4 (placement estimate, SS)
     - 0
     - +14.7 (FF)
     - 0
     - n/a
     - 1,572 hold buffers at the clock stage (r25: 3,278)
     - a424811's scan order with the 15 ps margin
   * - r27, r28
     - tile, 6
     - clock stage, leaves held to 20 and 30 um (not kept)
     - +9.6, +12.8
     - 0
     - +15.0, +14.8
     - n/a
     - n/a
     - spread at SS 44.0 and 47.0 ps (r25: 39.6 ps at that stage)
     - r26 with CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER set
   * - r29
     - top, 6
     - placement on 5.472 um channels, floorplan check PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 450.144 x 498.96 um = 224,604 um2
     - 1777483, r25's placed-tile views
   * - r30
     - tile, 6
     - clock stage, hold margins by class
     - +21.4
     - 0
     - +5.1 (FF)
     - n/a
     - n/a
     - 1,335 (scan 5 ps) and 1,165 (scan and internal 5 ps) hold buffers at the clock stage
     - 971293d
   * - r31, r31b, r31c
     - top, 6
     - global route on 5.472 um channels (clock on M5 to M7; M4 to M7 with and without wide leaves)
     - +21.7, +17.4, +20.2 (global route, SS)
     - 0
     - +14.7, +14.6, +14.9 (FF)
     - 0
     - n/a
     - tile pins 20.7, 9.5, 9.3 ps apart at SS; port registers up to +55.0, +67.1, +64.9 ps (window 50.9)
     - 1777483 and ff7d97c, r25's tile views
   * - r32
     - tile, 6
     - GDS, sign-off FAIL on ``record`` only (26 passed)
     - +11.6 (sign-off, SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 42,687 cells, 6,024.1 um2, 56.0%; 1,208 hold buffers; 23.7 mW
     - 497ed5a
   * - r33
     - tile, 6
     - GDS, sign-off FAIL on ``record`` (cell area) only (26 passed)
     - +14.4 (sign-off, SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 42,791 cells, 6,038.3 um2, 56.2%; 1,211 hold buffers; 24.1 mW; spread 39.1 ps at SS
     - 55e03ad
   * - r34
     - top, 6
     - GDS; the final report stopped on the supplies (PSM-0069, 111 cells cut off in the channel east of tile column 1)
     - +27.2 (flow, SS, after the ECO)
     - 0
     - +5.2 (flow, FF, after the ECO)
     - 0
     - 0
     - 450.144 x 498.96 um; at global route strip spread 56.5 ps, port registers -21.7 to +21.7 ps at SS
     - dea2484, r33's views
   * - r35
     - top, 6
     - GDS, sign-off FAIL on ``ir`` (VDD 2.70% against 2.0%)
     - +23.5 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 450.144 x 498.96 um = 224,604 um2 (``goals`` PASS); port registers -18.0 to +45.9 ps at SS (flow)
     - 9fd609e, r33's views
   * - r36
     - top, 6
     - global route (an M7 pair only in channels that no core pair reaches)
     - +6.5 (global route, SS)
     - 0
     - n/a
     - 0
     - n/a
     - strip spread 74.1 ps, port registers -15.0 to +50.0 ps at SS (r35 at that stage: 76.4, -14.7 to +51.1)
     - 9fd609e with ``pdn.tcl`` changed, not committed
   * - r37
     - top, 6
     - GDS, SIGNOFF PASS (29 checks; ``ir`` VDD 1.72%, VSS 1.74%)
     - +19.8 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 450.144 x 498.96 um = 224,604 um2; M5 straps at 5.304 um; port registers 26.2 ps at SS (sign-off)
     - 0cac1e1 (to global route), 7606d70 (route on), r33's views
   * - r38
     - tile and top, 6
     - GDS at both levels from a clean checkout (closure run, ``--record``); tile SIGNOFF PASS (25 checks), top 27 checks passed and the mutant check lost to the OOM killer (run again alone: PASS, 26 of 30); every own check PASS
     - tile +14.4, top +31.2 (sign-off, SS)
     - 0
     - tile +4.4, top +6.2 (sign-off, FF)
     - 0
     - 0
     - die 224,604 um2; tile clock spread 37.8 ps at SS after the trim; ``clk`` skew 76.5 ps at SS; top clock-pin slew 53.7 ps at TT; IR 1.74%
     - e883f6a with 1eab32f's tile trim and own checks applied
   * - r39
     - tile and top, 6
     - GDS at both levels from a clean checkout (release run of release 1.1, ``--release``, ``SIGNOFF_JOBS=8``); SIGNOFF PASS at both levels (tile 26, top 29 checks, ``record`` 17 of 17 each); every own check PASS
     - tile +14.4, top +31.2 (sign-off, SS)
     - 0
     - tile +4.4, top +6.2 (sign-off, FF)
     - 0
     - 0
     - as r38: die 224,604 um2; ``clk`` skew 76.5 ps at SS; top clock-pin slew 53.7 ps at TT; IR 1.74%
     - 08b35c2
   * - r40
     - tile and top, 6
     - GDS at both levels from a clean checkout (first layout of the QR rotation, AXI valid and scan-enable fixes); tile SIGNOFF PASS (25 checks); top SIGNOFF FAIL on ``slack`` and ``clocks``; own checks FAIL on flat setup and the tile's clock spread (42.4 ps), the rest PASS
     - top -5.0 (sign-off, SS, one endpoint)
     - -5.0
     - top +3.2 (sign-off, FF)
     - 0
     - 0
     - port registers 54.5 ps at FF (50.9 allowed); ``clk`` skew 93.4 ps at SS; scan enable timed at all 81,305 pins, longest 1,171.1 ps
     - 7365a53
   * - r41
     - tile and top, 6
     - tile GDS, SIGNOFF PASS (25 checks), every tile own check PASS; top in detailed routing, 115 violations after four iterations, when the run was stopped
     - tile +15.7 (sign-off, SS)
     - 0
     - tile +4.8 (sign-off, FF)
     - 0
     - 0
     - tile clock spread 37.6 ps after 25 swaps; tile 6,081.7 um2 of cells, 57.0%
     - 5ee630b
   * - r42
     - top, 6
     - in r41's clone and build, the top again from global route with the strip's branch clock nets on ``clk_branch_rule``; routing clean (95 min); the ECO's port-register move stopped in its route and turned off; top GDS; SIGNOFF FAIL on ``clocks`` only (27 checks passed, ``drc`` among them); own flat timing PASS (``func`` setup +18.9 ps at SS, hold +5.2 ps at FF)
     - top +55.6 (sign-off, SS)
     - 0
     - top +7.2 (sign-off, FF)
     - 0
     - 0
     - port window 50.906 ps at SS, 52.689 at TT, 53.282 at FF (50.863 allowed) and clock-pin slew 75.78 ps at TT, at ``mvo_addr[1]`` to ``[4]``
     - c2c97af (route at 40a208e), r41's tile
   * - r43
     - tile and top, 6
     - clean clone, both levels: tile SIGNOFF PASS (25 checks), every tile own check PASS; top with registers hung on a nearer leaf after global route, routing clean (46 min), GDS; ``clocks`` PASS; first top sign-off FAIL on ``rtl`` and ``mutants`` (Yosys killed for memory, no swap), 26 passed; run again with swap: SIGNOFF PASS (28 checks); every own check PASS, the top's scan flush included
     - top +54.1 (sign-off, SS)
     - 0
     - top +6.1 (sign-off, FF)
     - 0
     - 0
     - port window 36.0 ps at SS, 35.0 at TT, 35.6 at FF (50.863 allowed); clock-pin slew 29.3 ps at TT
     - 51cce45 (tile at 07ade8d)

The tile is signed off at r18 and the top at r23, with ``signoff/pending``
empty. Flat timing, the clock tree, the channel rule, scan flush, utilization,
SLVT share and the four-state run pass on r18 and r23. The records of r21 to
r23 are in ``r21_r23_top.rst``. The release run r24 rebuilt both levels from
a clean checkout of ff5718b and reproduced r18 and r23 exactly; its record is
``r24_release.rst``. Release 1.1's release run r39 rebuilt both levels from
a clean checkout of 08b35c2, reproduced the closure run r38 and signed both
off in release mode; its record is ``r39_release.rst``.

The records: ``r01_tile_first_synthesis.rst``, ``r02_r04_tile_placement.rst``,
``r03_top_placement.rst``, ``r05_r06_interleave_6.rst``,
``r07_r09_tile_routing.rst``, ``r10_r11_top_routing.rst``,
``r12_r13_top.rst``, ``r14_r16_top.rst``, ``r17_r19_closure.rst``, ``r21_r23_top.rst``,
``r24_release.rst``, ``r25_r33_area.rst``, ``r34_r36_top.rst``, ``r37_top.rst``, ``r38_closure.rst``,
``r39_release.rst``, ``r40_r41_closure.rst``, ``r42_closure.rst``, ``r43_closure.rst``,
``review_cases.rst`` and ``rtl_freeze.rst``.

Mutants: a sign-off mutant run at 997dae1 caught 24 of 30 in the full draw
(85% needed) and passed the control draw. Tests were then added for two
survivors (an input-ring leak on odd groups, in ``short_groups``, and a missed
single saturation event, in ``special``); each new test was seen to fail on its
mutant built by hand. The mutant check then passed at 0dba567 and again in the
clean-checkout CI run of f6f490b (822 s), where it now runs on every landing.
The four survivors of the full draw are three that need values no input
reaches (a sign flag of an overflowing ``s``, a Booth digit of ``c`` above 1.5,
a left realignment of 16) and a context bit that is always 0 at INTERLEAVE 6.
One control mutant survives (a result valid of tile (2, 2) starting high after
reset), with the control draw still passing. Built by hand and simulated on
all twelve bench runs, it is equivalent at the ports: its two spurious results
reach output bank 2 seven and eight cycles after the core reset ends, while
the earliest group start that any legal stimulus gives (``reset_min`` offers
the issue through the reset) is eleven cycles after it; allocation clears the
slot's result count, and the bank word is written again before it is read.
The same simulations (12 runs, a probe on each survivor's signal) found no
saturated ``s``, no Booth digit of 2 on ``c``, no left realignment of 0 or 16,
and no context above 5, so the four survivors of the full draw stay
unreachable on the current RTL.
Coverage at 997dae1: PASS (90% of lines and branches at the top); the sign-off runs of r18 and r19 and CI pass ``coverage`` at both levels too.
