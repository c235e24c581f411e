=========================================
r39: the release run of release 1.1
=========================================

r39 is ``make signoff NUM_CORES=10 TOP_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_TILE_JOBS=3 SIGNOFF_RECORD=--release`` on a clean clone of commit
08b35c2 with an empty ``build/``. ``SIGNOFF_JOBS`` was 8, not release 1.0's
10, because r38's top sign-off at 10 lost its mutant check to the kernel's
OOM killer. The machine had 47 GB of memory and 32 GB of swap at the start,
and 32 GB more of swap were added 13 minutes into the top's sign-off (below).
Nothing else ran beside the top's sign-off until its ``rtl`` check had
passed.

Both levels came out as r38, figure for figure, and both were signed off in
the signoff command's release mode, with ``record`` 17 of 17 at each level
against ``runs/signoff.csv`` (r38's).

The tile
--------

From synthesis to its views in 94 min (routed 48 min after synthesis, the
ECO and trim after it), the same stages as r38 to the figure::

    5_4_eco    Before the ECO, slow: setup 14.53 ps, hold 23.76 ps; fast: setup 104.43 ps, hold 3.47 ps
               ECO reroutes 92 nets.
               After the ECO, slow: setup 14.39 ps, hold 24.85 ps; fast: setup 104.32 ps, hold 4.44 ps
    trim       Swap clkbuf_3_5_0_u_diagonal.s1_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L: spread 38.4 -> 37.9 ps.
               Tile registers at SS: 37.9 ps spread after 3 swaps.
               After the trim, slow: setup 19.00 ps, hold 26.62 ps; fast: setup 108.12 ps, hold 4.44 ps

Its sign-off (``signoff run signoff/qrd_tile.toml -j 3 --release``, beside
the top's build, 33 min)::

    SIGNOFF PASS qrd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed
    setup +14.4 ps at SS, hold +4.4 ps at FF, power 24.078 mW, cell area 5,993.4 um2, ir 0.38%,
    port skew 23.1 ps, clock-pin slew 26.9 ps at TT, wire 205,408 um

The top
-------

Synthesis at 04:20, floorplan at 04:23 and GDS at 05:48 (85 min from the
floorplan, 46 of them in detailed routing). Its sign-off (``signoff run
signoff/qrd_top.toml -j 8 --release``, 80 min, DRC the last)::

    SIGNOFF PASS qrd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed
    PASS  mutants      2 of 2 items passed, 2824 s (full draw 4 survivors, control draw 1: those of r38)
    slack              setup +31.2 ps at SS, hold +6.2 ps at FF
    clocks             port registers 35.2 ps at SS; clock-pin slew 53.7 ps at TT
    ir                 1.74% (VSS, the worst rail)
    goals              die 224,604 um2
    figures            cell area 4,555.7 um2, wire 270,518 um, power 455.63 mW

At -j 8 the run's own RTL read and its mutant check's read (23 GB and
16 GB resident) overlapped from its sixth minute: at 05:58 the machine had
0.3 GB of memory and 5.9 GB of swap free. A second swap file of 32 GB was
added then, the swap in use peaked at 33.7 GB, and both reads ended; no
process was killed. The mutant check took 2,824 s within the run.

Own checks
----------

Beside the top's sign-off from its ``rtl`` check on (1,213 s), two at a
time; figures as r38's:

    flat func FF hold: WNS 4.4 ps, worst across tiles 28.5 ps          flat shift FF hold: WNS 4.4 ps, 28.5 ps
    flat func SS hold: WNS 26.6 ps, worst across tiles 58.0 ps         flat shift SS hold: WNS 26.6 ps, 58.0 ps
    flat func SS setup: WNS 17.7 ps, worst across tiles 129.3 ps       flat shift SS setup: WNS 2434.6 ps
    SS  clk: 77843 registers, insertion 477.2 to 553.7 ps, skew 76.5 ps; tile clock pins 9.4 ps apart
    TT  clk: insertion 373.0 to 439.5 ps, skew 66.4 ps; tile clock pins 10.2 ps apart
    FF  clk: insertion 317.0 to 382.1 ps, skew 65.1 ps; tile clock pins 11.4 ps apart
        (the same in shift; PASS at every corner in both modes)
    Tile to tile: 2736 connections, longest 5.568 um; tile to strip: 424 connections, longest 3.453 um   PASS
    SLVT 6.7% of 31784 cells at the top, 5.5% of 41251 in the tile                                     PASS
    Utilization 56.2% (target 58%); tile clock at SS 194.5 to 232.3 ps, spread 37.8 ps (at most 38.6)  PASS
    SCAN PASS qrd_tile: 4 chains, 4514 flops;  SCAN PASS qrd_top: 12 chains, 77957 flops; 256 shifts each
    FOURSTATE PASS

The own checks ended at 07:49, 41 min after the top's sign-off, and
``make signoff`` took 5 h 04 min from its start at 02:45. Its log shows no
failed target.

Hand-off
--------

``make handoff HANDOFF_RUN='tile r39, top r39'`` in the release checkout,
beside the own checks from 06:18 to 07:20 (62 min). Its insertion-delay
table, now the integration notes' table, gives at SS ``clk`` 477.2 to
553.7 ps over 77,843 registers (skew 76.5 ps), the tiles' registers 477.2
to 527.4 ps, the strip's 482.0 to 553.7 ps, the SRAMs' clock pins 417.2 to
472.1 ps and ``axi_clk`` 521.5 to 534.7 ps; ``shift`` gives the same.

Left open
---------

* The top's clock-pin slew at TT, 53.7 ps of 60 (r38, r39), on a leaf of
  the output port's gated clock.
* The top's hold margins by class and the rise of its hold buffers on the
  output lanes' paths.
* The top's sign-off needs more memory than this machine has when its two
  Yosys reads overlap (39 GB resident with the rest of the run); swap
  carried it here.
