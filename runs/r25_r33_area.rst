=====================================================
r25 to r34: release 1.1, hold buffers and the outline
=====================================================

These runs look for where release 1.0's area goes, fix the hold buffers at
their cause, and choose the outline that brings the die under 225,000 um2.
The RTL, the constraints and the locked limits are those of release 1.0.

r25: release 1.0 rebuilt
------------------------

Both levels were rebuilt from commit ff5718b in a worktree of their own with
an empty build folder (``make tile-final tile-views NUM_CORES=10``, then
``make top-final TOP_CORES=12``), so that the released routed databases
could be read. The tile reproduced run r18 stage by stage::

    4_1_cts   Inserted 3278 hold buffers
    5_1_grt   Inserted 48 hold buffers
    5_4_eco   Before the ECO, slow: setup 19.89 ps, hold 36.78 ps
              Before the ECO, fast: setup 105.33 ps, hold 2.20 ps
              ECO reroutes 112 nets.

The views were written with the same figures (clock insertion at SS: mean
209.9 ps, 193.3 to 231.9 ps over 4,514 registers, a spread of 38.6 ps), and
the ECO ended as r18's (after it, setup +19.11 ps at SS and hold +4.45 ps at
FF). Where the final tile's area goes (an own scratch count of the final
database by instance name and master; not a committed script)::

    class                 cells      um2
    logic                32,639   3,890.9
    flops                 4,514   1,652.1
    hold buffers          3,335     243.1
    clock tree              895     166.2
    other buffers         1,377     125.4   (placement's and repair's, place*)
    taps                  1,540      44.9
    port buffers            449      33.0
    scan enable tree        102      18.6
    clock gates              34      10.4
    repair (slew, wire)      23       7.8
    scan port buffers         8       0.6
    total                44,916   6,193.1   57.61% of the 103.68 um core

The top was rebuilt on those views at 12 threads and reproduced r23's
figures at every stage that was compared (global route: tile pins 275.4 ps
mean and 8.9 ps apart at SS, 539 hold buffers by the flow's count; final:
setup +57.0 ps at SS and hold +5.1 ps at FF in the flow's report, as r23).

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` (``make hold-buffers-tile``,
``make hold-buffers-top``) finds the buffers that hold repair inserted, groups
them into chains and gives each the worst hold path through it at FF, timed
with the committed constraints on the extracted wires. It counts buffers and
area by mode (a buffer is ``func`` if some path through it ends at a
functional pin, ``shift`` if every path ends at a scan input), by the clock
skew of that path, by the margin that the path uses (its slack less the
chain's own delay, an estimate) and by the path's kind.

On r25's final tile (``make hold-buffers-tile`` on ``6_final.odb`` and its
SPEF, 4 threads, 2 min 45 s)::

    Hold buffers: 3335 in 2266 chains (longest 4), 243.1 um2
      BUFx2_ASAP7_75t_R          3335
      chain length: 1543 x1, 425 x2, 250 x3, 48 x4
    Scan enable padding (not among the hold buffers): 0 buffers, 0.000 um2
    Timed hold endpoints: 13838

    By mode                    buffers       um2
      func                       1322     96.37
      shift                      2013    146.75
    By clock skew of the worst path at FF (capture less launch, less CRPR, ps)
      port                       1022     74.50
      <0                            5      0.36
      0-10                        889     64.81
      10-20                       737     53.73
      20-30                       433     31.57
      >=30                        249     18.15
    By margin used (slack less the chain's own delay, ps; an estimate)
      <0                         1726    125.83
      0-5                         421     30.69
      5-10                        621     45.27
      10-15                       551     40.17
      >=15                         16      1.17

    Path kind by margin used (buffers)
                                  <0         0-5        5-10       10-15        >=15   total
      port input                 868          72          62          19           1    1022
      pipeline stage               0           0           1           4           2       7
      delay line                   6          30          29          55           5     125
      scan path                  852         319         529         473           8    2181
      total                     1726         421         621         551          16    3335
    Path kind by mode (buffers)
                                func       shift     total
      port input                1001          21      1022
      pipeline stage               7           0         7
      delay line                 125           0       125
      scan path                  189        1992      2181
      total                     1322        2013      3335

    Hold buffers in chains that start at an input port: 562 on the port's own net, 396 more behind its buffers

The released split (562 on input paths, 2,773 inside the tile) counts the
chains on an input port's own net. By the worst path through each buffer,
1,022 serve paths from input ports and 2,181 serve scan paths, 1,992 of
those only in ``shift``. 1,593 buffers (116.1 um2) are there for the 15 ps
margin alone, and 1,726 for the 8 ps uncertainty. The clock stage inserted
3,278, global route 48 and the ECO 9. The scan enable's padding added none.

The check was seen to fail on bad inputs::

    FAIL: SPEF /var/cache/classify/bad/empty.spef is missing or empty
    FAIL: no hold buffers (hold<N>) in /var/cache/classify/bad/3_place.odb
    FAIL: 57 drivers on nets without parasitics after reading .../5_4_eco_before.spef, such as rot_in_w_c[7], ...
    FAIL: no global route estimate on .../4_cts.odb: EST-0005
    FAIL: .../hold_estimate.txt line 5 unparsed: {row[1]$_DFF_P_/D} twelve {port input}

Its tables failing to add up and an empty endpoint list also fail, but no
input was found that gives them.

On r25's final top (``make hold-buffers-top``, 3 threads, 5 min; the
1,067 drivers without a net or a load are unread input ports and the tree's
dummy loads)::

    Hold buffers: 4440 in 2219 chains (longest 7), 323.8 um2
      BUFx2_ASAP7_75t_R          4439
      BUFx8_ASAP7_75t_R             1
    Timed hold endpoints: 21237

    Path kind by margin used (buffers)
                                  <0         0-5        5-10       10-15        >=15   total
      port input                2189         108          21         108          52    2478
      pipeline stage              70         193         179         170         137     749
      delay line                  14          50          65          53         264     446
      scan path                  442          60         148         103           8     761
      scan enable                  6           0           0           0           0       6
      total                     2721         411         413         434         461    4440
    Path kind by mode (buffers)
                                func       shift scan enable   total
      port input                2460          18           0    2478
      pipeline stage             749           0           0     749
      delay line                 446           0           0     446
      scan path                   81         680           0     761
      scan enable                  0           0           6       6
      total                     3736         698           6    4440
    By clock skew (buffers): port 2484, <0 9, 0-10 208, 10-20 362, 20-30 373, >=30 1004

The top holds 4,440 hold buffers, not the 3,337 that the flow's log lines
count (2,798 at the clock stage and 539 at global route): counted by
instance name, 3,901 stand after the clock stage. More than half are on
paths from the top's input ports (2,478), most of them needed for the
uncertainty itself. 461 are no longer needed at all, because the routed
clock tree and the ECO's leaf swaps moved the strip's registers after the
repair.

The loss at the top (``make hold-loss-top``, global route against the final
extracted top, so the ECO's swaps are in it)::

    kind               endpoints     mean      p95    worst
    port input              379    -0.01     5.63    59.30
    pipeline stage         2171     2.10    12.20    24.91
    delay line             6574     3.56    13.69    72.10
    scan path              5797     0.87     3.47    24.24
    scan enable            5865    20.58    48.45    73.56
    output port             320     2.28     7.03    11.34
    clock gate enable       131     8.61    16.35    28.75

Only the top's scan paths lose as little as the tile's. Its register paths
lose up to 13.7 ps at the 95th percentile, because its strip's tree moves
between global route and the routed ECO, so its 15 ps margin stays, and a
margin by class at the top (scan paths at 5 ps) is left for the next run of
the top.

The loss from the global route's estimate to extraction (``make
hold-loss-tile``) reads the hold slack of all 13,838 endpoints at FF on the
global route's database with its estimate and on the routed database with
its extracted SPEF, before the ECO (r25's ``5_3_fillcell.odb``, which holds
the same cells)::

    kind               endpoints     mean      p95    worst
    port input              227     2.34     8.25    14.01
    pipeline stage         2751     0.42     4.41    10.09
    delay line             1540     1.15     3.75     9.16
    scan path              4514     0.67     2.45    11.71
    scan enable            4549     7.22    16.68    30.92
    output port             223     5.11    14.55    19.34
    clock gate enable        34     3.04     8.67    10.65
    all                   13838     2.93    11.88    30.92

The 20 worst endpoints after extraction are all port inputs at the
eastbound rotation outputs' registers (``rot_out_e_*``), 2.6 to 8.3 ps of
slack before the ECO, which lost 5 to 14 ps. On the final database (after
the ECO's 9 buffers) the same comparison gives 13.3 ps at worst for port
inputs, 11.5 ps for scan paths and 9.5 ps for pipeline stages and delay
lines, and r18's sign-off hold of +4.78 ps at ``rot_out_e_s_re[12]``.

The fixes, judged at the clock stage and at global route
--------------------------------------------------------

Every tile run below starts from r25's placement (identical to r18's) and
reruns the clock stage, so the counts compare the same cells. Clock spread is
the tile's own, over its 4,514 registers, and setup and hold are the worst
slack, all on the placement's wire estimate after the clock stage (an own
scratch session; its script is not committed).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers, clock stage
     - Spread at SS
     - Setup at SS
     - Hold at FF
     - Kept
   * - r25 (= r18)
     - none
     - 3,278
     - 39.6 ps
     - +21.8 ps
     - +14.9 ps
     - reference
   * - r26
     - chains stitched again leaf by leaf after the tree
     - 1,572
     - 40.3 ps
     - +21.4 ps
     - +14.7 ps
     - yes
   * - r27
     - as r26, leaves held to 16 sinks within 20 um
     - 1,409
     - 44.0 ps
     - +9.6 ps
     - +15.0 ps
     - no: spread over 38.6 ps
   * - r28
     - as r26, leaves held to 20 sinks within 30 um
     - 1,539
     - 47.0 ps
     - +12.8 ps
     - +14.8 ps
     - no: spread
   * - r30
     - as r26, margins by class (scan 5 ps; then internal 5 ps)
     - 1,335; 1,165
     - 40.3 ps
     - +21.4 ps
     - +5.1 ps
     - yes
   * - r32
     - as r30, with output ports, scan inputs and clock gate enables at 15 ps
     - 1,168
     - 40.3 ps
     - +21.4 ps
     - +5.0 ps
     - yes

The restitch removed 101 buffers that placement's repair had put on the old
scan connections. The tree builder's own leaves (at most 50 um across, as it
chose them) stay: leaves held tighter made the spread worse, because the
builder then balances fewer, longer branches. r26's spread at this stage is
0.7 ps over r25's with the same clock buffers at the same places (no clock
buffer moved); the registers moved by the repair's legalization.

At global route r32 added 31 hold buffers (r25: 48), routed without
overflow (wire 272,279 um against 272,033 um), and read setup +0.6 ps (r25:
+4.7 ps) and hold +5.0 ps on the global route's estimate. Its worst setup
path starts at ``u_diagonal.stage_first[1]``, whose QN now also drives the
next flop's scan input.

Other sources of area, for the smaller tile
-------------------------------------------

The 103.68 um tile needs its cells and taps at 5,977.6 um2 or less, 215.5
um2 under r18's 6,193.1 um2. Measured on r25:

* repair under its 20% slew and capacitance margins adds no buffer at
  placement (``repair_design`` on r25's global placement with 20% and with
  0% margins: 0 buffers either way) and 18 buffers in 9 nets at global
  route (20 in r32);
* the scan enable's padding adds no buffer (worst enable hold 62.1 ps at
  FF before padding, against the 35 ps margin);
* the clock tree is the builder's, and tighter leaves cost spread (r27,
  r28).

So the recovery is the hold buffers: 2,110 fewer at the clock stage and 17
fewer at global route in r32, 155 um2, and the 101 scan buffers. That
leaves the tile about 50 um2 over 5,977.6 um2, and the smaller tile was set
aside without a run of its own (*Scoria-QRD specification*, Floorplan).

r29: the top on 5.472 um channels, placed
-----------------------------------------

The top was placed on the new pitch (111.312 um) on views of r25's placed
tile (``make top-place`` with ``TILE_VIEW_SOURCE`` at those views, 4
threads)::

    qrd floorplan: tile 105.84 um, pitch 111.312 um, channel 5.472 um, die 0 0 450.144 498.96
    [INFO FLW-0951] Rows between tile columns: 1437 rows cut at the rotation pins, 189 row spans kept in the middle bands.
    [INFO FLW-0941] M5 straps kept off 109 pin columns in each channel
    [INFO FLW-0953] Placed 450 cells at the north pins of tile row 0 (7 buffers added): 424 nets, 1.775 um mean and 3.183 um longest, 0 over 8.208 um.
    check_top_floorplan: PASS (3500 checks)

(release 1.0: 447 cells, 424 nets, 3.255 um longest). A clock stage on
these views was stopped, because a placed tile's views carry no clock tree
and the balancing then aimed the strip at 4 ns.

r31: the top on 5.472 um channels, to global route
--------------------------------------------------

The top was rebuilt from its floorplan on r25's final tile views (``make
top-grt``, 3 threads), with its clock held to M5 to M7 to keep the strip's
long leaves off M3 and M4. It global-routed without overflow, but the H-tree
slowed down, so the clock layers went back to M4 to M7. At global route,
beside r25 (release 1.0's top on 7.968 um channels, same tile views)::

    r25  qrd report: clock SS tile pins 275.4 ps mean, 8.9 ps spread, tile flops 510.7 ps
         qrd report: clock SS port registers 639, -20.8 to +43.2 ps from the clk registers' mean (window 50.9)
         Inserted 2798 hold buffers (clock stage); Inserted 539 hold buffers (global route)
         Total overflow 0, setup slow WNS 3.2 ps, hold fast WNS 14.6 ps
    r31  qrd report: clock SS tile pins 315.9 ps mean, 20.7 ps spread, tile flops 551.3 ps
         qrd report: clock SS port registers 639, -20.7 to +55.0 ps from the clk registers' mean (window 50.9)
         Inserted 3983 hold buffers (clock stage); Inserted 843 hold buffers (global route)
         Total overflow 0, wire 327,717 um, setup slow WNS 21.7 ps, hold fast WNS 14.7 ps

The tile pins of the east half came at 311.3 to 311.7 ps, those of the west
half at 314.7 to 332.0 ps. The global routes of the H-tree show why: on r25
its runs along the channels lie on M4 and M5, on r31 on M5 and M6, and the
west split's net took 168 um of M5 where the others take 114 to 120 um. The
later tile pins pulled the strip's tree along and raised the hold repair at
the clock stage by 1,185 buffers. r31 was stopped at global route.

r31b and r31c: the top on 5.472 um channels, clock on M4 to M7
---------------------------------------------------------------

r31b reran r31 from its floorplan with the clock on M4 to M7, and with the
strip's 15 leaf clock nets whose pins span more than 40 um given the
H-tree's rule of three times the minimum width (a trial aimed at the TT
clock-pin slew of 55.3 ps on r23); r31c reran r31b's global route without
that rule. At global route (3 threads)::

    r31b qrd report: clock SS tile pins 274.0 ps mean, 9.5 ps spread, tile flops 509.4 ps
         qrd report: clock SS clk flops 536.6 ps mean, 102.4 ps spread
         qrd report: clock SS port registers 639, -22.5 to +67.1 ps from the clk registers' mean (window 50.9)
         setup slow WNS 17.4 ps; hold fast WNS 14.6 ps; 5,021 hold buffers (r25: 4,440)
    r31c qrd report: clock SS tile pins 273.9 ps mean, 9.3 ps spread, tile flops 509.3 ps
         qrd report: clock SS clk flops 535.9 ps mean, 100.3 ps spread
         qrd report: clock SS port registers 639, -23.6 to +64.9 ps from the clk registers' mean (window 50.9)
         setup slow WNS 20.2 ps; hold fast WNS 14.9 ps; 5,030 hold buffers

With the clock on M4 to M7 the H-tree is as in release 1.0 (tile pins 9.3
ps apart, r25: 8.9 ps), so the clock layers went back to M4 to M7 (commit
ff7d97c). The wide rule changed little at global route and was not kept;
whether it lowers the TT slew needs a routed top. What the narrower channels
do cost is in the strip's tree: at global route its spread is 100.3 ps
(r25: 73.1 ps at the same stage; 93.0 ps after the routed ECO of r23), and
the latest port register, ``g_output[3].u_bank.data[30]``, is 64.9 ps after
the mean against a window of 50.9 ps (r25: +43.2 ps). Its clock runs through
six strip delay taps, eight delay buffers, the register tree, a trim buffer
(``clk_trim8``, BUFx6f driving 35.5 fF in 32.4 ps) and a leaf buffer with 16
loads (55.8 ps). ``clk_trim8`` is a trim that the clock
stage put ahead of that leaf on the placement's estimate. At global route
the stage's own trims, which can only delay early nets, took r25's spread
from 84.9 to 70.7 ps but r31c's only from 90.5 to 88.7 ps: the latest leaf
is late because of the earlier trim, which global route does not take back.
A trial (r31d, r31c's clock stage, not kept) took such trims back at global
route before trimming again: 5 trims came out and the spread fell to 78.7
ps, but the new trims on 25 early leaves raised it again to 89.1 ps, since
one BUFx6f trim delays a leaf by more than the 25 ps window it is meant to
close. The strip's balancing and trims were tuned on the 7.968 um channels,
and the top is not routed on the new outline until they are redone. Counted by instance name, release 1.0's top holds 3,901 hold buffers
after its clock stage and 4,440 after global route; the flow's log lines
(2,798 and 539) count fewer.

r31e: the strip's trims on the new outline
------------------------------------------

r31e reran r31c's global route with ``clock_trim`` changed in two ways: the
trims ahead of leaves that have come more than the window late are taken out
first, and a trim pass that widens the spread is taken back (commit
dea2484)::

    [INFO FLW-0926] clk flops: 642.7 ps mean, 85.4 ps spread at SS before and 93.8 ps after holding back 25 clock nets.
    [INFO FLW-0926] clk flops: 642.7 ps mean, 85.4 ps spread at SS after the trims.
    qrd report: clock SS tile pins 273.9 ps mean, 9.3 ps spread, tile flops 509.3 ps
    qrd report: clock SS clk flops 534.1 ps mean, 70.6 ps spread
    qrd report: clock SS port registers 639, -32.6 to +31.5 ps from the clk registers' mean (window 50.9)
    qrd report: clock FF port registers 639, -19.9 to +29.3 ps from the clk registers' mean (window 50.9)
    setup slow WNS 17.1 ps; hold fast WNS 15.0 ps; Inserted 419 hold buffers (global route)

At global route the new outline now reads as release 1.0 did at the same
stage (strip spread 73.1 ps, port registers -20.8 to +43.2 ps, 539 hold
buffers), with the port registers inside the window at both corners. The
clock stage's own trims go through the same procedure; that was not run
again.

r32: the tile with both fixes, routed
-------------------------------------

r32 is r25's placement with the chains stitched again by leaf and the hold
margins by class as committed at 497ed5a (``make tile-final tile-views`` on
6 threads in a folder of its own, 2 h 21 min beside other runs)::

    4_1_cts   Chain 0 stitched again by clock net: 1128 flops in 126 groups (and three more)
              Scan restitch removed 101 buffers that drove nothing.
              Inserted 988 hold buffers (all endpoints to 5 ps)
              Hold repair to 15 ps: endpoints below it by class internal 156 port 180 scan 247, 403 left at their lower margin.
              Inserted 180 hold buffers
    5_1_grt   Inserted 13 hold buffers (the flow's repair at 5 ps), 18 more at 15 ps by class;
              overflow 0, wire 272,279 um; setup +0.6 ps, hold +5.0 ps (estimate)
    5_2_route 0 violations, 54 min on 6 threads
    5_4_eco   Before the ECO, slow: setup 15.25 ps, hold 24.67 ps
              Before the ECO, fast: setup 104.72 ps, hold 2.18 ps
              Inserted 9 hold buffers; ECO reroutes 81 nets.
              After the ECO, slow: setup 11.59 ps, hold 25.20 ps
              After the ECO, fast: setup 104.57 ps, hold 4.24 ps
    views     Clock insertion at slow: mean 210.1 ps, 194.2 to 232.3 ps over 4514 registers.
              Clock insertion at fast: mean 140.5 ps, 130.0 to 154.5 ps over 4514 registers.

The 101 buffers that the restitch removed as driving nothing were the tree
builder's dummy loads (``clkload*``), not buffers of the old scan
connections: the removal took every buffer without loads. The tile's spread
at SS still came to 38.1 ps (r18: 38.6 ps). The restitch now removes only
buffers that it passed on the old scan connections (run r33, at the clock
stage).

.. list-table:: Hold buffers by class, before (r25 = r18) and after (r32), final databases
   :header-rows: 1

   * - Class
     - r25 buffers
     - r25 um2
     - r32 buffers
     - r32 um2
   * - port input
     - 1,022
     - 74.5
     - 1,022
     - 74.5
   * - pipeline stage
     - 7
     - 0.5
     - 0
     - 0
   * - delay line
     - 125
     - 9.1
     - 48
     - 3.5
   * - scan path
     - 2,181
     - 159.0
     - 138
     - 10.1
   * - total
     - 3,335
     - 243.1
     - 1,208
     - 88.1
   * - of which only in ``shift``
     - 2,013
     - 146.8
     - 154
     - 11.2
   * - of which for the margin alone (0 to 15 ps)
     - 1,593
     - 116.1
     - 211
     - 15.4
   * - on an input port's own net, and behind its buffers
     - 562 + 396
     -
     - 634 + 327
     -

The paths from input ports keep their buffers (1,022 by worst path in both).
The loss from the global route's estimate to extraction, measured again on
r32 before its ECO (R23 of the design review)::

    kind               endpoints     mean      p95    worst
    port input              227     3.90     9.30    16.01
    pipeline stage         2751     0.19     4.25    12.20
    delay line             1540     1.05     3.69    10.48
    scan path              4514     0.67     1.82     9.81
    scan enable            4549     9.57    18.21    26.92
    output port             223     3.71    12.77    19.34
    clock gate enable        34     2.20     8.32     8.63

The scan paths of the new order lose no more than before (95% under 1.8 ps),
and the worst extracted hold before the ECO was +2.18 ps, on a scan path.
The ECO added 9 buffers, as on r18.

.. list-table:: The tile, release 1.0 (r18, rebuilt as r25) and r32
   :header-rows: 1

   * - Figure
     - r25 (= r18)
     - r32
   * - hold buffers (clock stage, global route, ECO)
     - 3,335 (3,278, 48, 9)
     - 1,208 (1,168, 31, 9)
   * - cells and taps, utilization (own check)
     - 6,193.1 um2, 57.6%
     - 6,024.1 um2, 56.0% (PASS)
   * - clock tree cells (own count)
     - 895, 166.2 um2
     - 794, 152.2 um2 (101 dummy loads removed)
   * - setup at SS, hold at FF (flow, extracted, after the ECO)
     - +19.11 ps, +4.45 ps
     - +11.59 ps, +4.24 ps
   * - clock insertion at SS, spread (views)
     - 193.3 to 231.9 ps, 38.6 ps
     - 194.2 to 232.3 ps, 38.1 ps
   * - SLVT share (own check)
     - 5.2%
     - 5.3% (PASS)

Sign-off of r32 (``signoff run signoff/qrd_tile.toml -j 3``, with
``build/tile`` pointing at r32's folder, 40 min beside other runs)::

    SIGNOFF FAIL qrd_tile (not signed off): 26 passed; failed: record
    record   cell_area_um2  5979.2, recorded as 6148.2 (within 123)     FAIL
             power_mw       23.659, recorded as 24.321 (within 0.486)   FAIL
             setup_slack_ns 0.011588, recorded as 0.019108              pass
             hold_slack_ns  0.004243, recorded as 0.00478               pass
    clocks   port_skew 22.96 ps (r18: 22.71 ps); clock-pin slew 26.6 ps at TT

Every check of the design passes; ``record`` fails because the cell area and
the power moved by more than its 2% from release 1.0's figures in
``runs/signoff.csv``, which is the change this release makes. The tile's
power on the workload falls from 24.3 to 23.7 mW. ``runs/signoff.csv`` is
renewed (``--record``) on the release run, not on r32.

At 6,024.1 um2 the tile would be 58.45% of the 103.68 um tile's core, so the
smaller tile stays set aside.

.. image:: pictures/r32_qrd_tile_routed.png
   :width: 360

r33: the tile as committed, with the dummy loads kept
-----------------------------------------------------

r33 reruns r32 from r25's placement with the restitch that keeps the tree
builder's dummy loads (commit 55e03ad), 4 threads::

    4_1_cts   Scan restitch removed 0 buffers that drove nothing.
              Inserted 993 hold buffers; Hold repair to 15 ps: endpoints below it by class
              scan 248 internal 157 port 182, 405 left at their lower margin; Inserted 182 hold buffers
    spread    39.6 ps at SS over 4,514 registers (r25 at the same stage: 39.6 ps), setup +22.2 ps,
              hold +5.0 ps at FF (placement estimate)

So the restitch itself removes no buffer on this placement: the 101 of
r26 to r32 were all dummy loads. r33 was then routed (``make tile-final
tile-views``, 12 threads; its clock stage and global route ran again there,
since a comment in the configuration's clock section had changed)::

    5_4_eco   Before the ECO, slow: setup 14.53 ps, hold 23.76 ps
              Before the ECO, fast: setup 104.43 ps, hold 3.47 ps
              Inserted 9 hold buffers; ECO reroutes 92 nets.
              After the ECO, slow: setup 14.39 ps, hold 24.85 ps
              After the ECO, fast: setup 104.32 ps, hold 4.44 ps
    views     Clock insertion at slow: mean 209.9 ps, 193.2 to 232.3 ps over 4514 registers.
              Clock insertion at fast: mean 140.2 ps, 129.7 to 154.3 ps over 4514 registers.
    own       1,211 hold buffers (88.3 um2), 895 clock tree cells (166.2 um2, as r25);
              cells and taps 6,038.3 um2, utilization 56.2% (PASS); SLVT 5.5% (PASS)

The tile's own spread at SS is 39.1 ps on r33 against 38.6 ps on r18 and
38.1 ps on r32 (the earliest register 0.1 ps earlier and the latest 0.4 ps
later than r18's), so R21's bound of 38.6 ps is missed by 0.5 ps on r33.

Sign-off of r33 (``signoff run signoff/qrd_tile.toml -j 3``, ``build/tile``
pointing at r33)::

    SIGNOFF FAIL qrd_tile (not signed off): 26 passed; failed: record
    record   cell_area_um2  5993.4, recorded as 6148.2 (within 123)     FAIL
             pending/power_mw  nothing fails under the pending row qrd_tile:record:power_mw: remove the row
    figures  setup_slack_ns 0.014391, hold_slack_ns 0.004442, power_mw 24.08, port_skew 23.16 ps,
             clock-pin slew 26.9 ps at TT

With the dummy loads kept, the tile's power is 24.1 mW (r18: 24.3 mW; r32,
without them: 23.7 mW), within ``record``'s 2%, and the pending row for it
went.

r34: the top on r33's views
---------------------------

The top was built from synthesis with every change above (``make top-final
TOP_CORES=12`` on main, ``build/tile`` at r33) and reached global route
before this record was written::

    4_1_cts   clk flops: 337.3 ps mean, 62.6 ps spread at SS before and 62.6 ps after holding back 10 clock nets (taken back)
              Inserted 3383 hold buffers
    5_1_grt   clk flops: 656.7 ps mean, 88.9 ps spread at SS before and 83.7 ps after holding back 17 clock nets.
              clk flops: 651.0 ps mean, 83.7 ps spread at SS before and 54.8 ps after holding back 28 clock nets.
              Inserted 740 hold buffers; overflow 0; wire 326,317 um
    report    clock SS tile pins 274.0 ps mean, 9.4 ps spread, tile flops 509.8 ps
              clock SS clk flops 546.9 ps mean, 56.5 ps spread
              clock SS port registers 639, -21.7 to +21.7 ps from the clk registers' mean (window 50.9)
              clock FF port registers 639, -14.5 to +21.4 ps from the clk registers' mean (window 50.9)
              setup slow WNS 7.9 ps; hold fast WNS 14.8 ps; 4,123 hold buffers by instance name (r25: 4,440)

Its detailed route was still running when this record was written; it is
recorded in ``r34_r36_top.rst``.

Insertion delay and flat timing with both halves of the tile nets
------------------------------------------------------------------

``scripts/insertion_delay.tcl`` and ``scripts/flat_timing.tcl`` read the
top's SPEF a second time after the constraints' loads, and that read dropped
the tiles' halves of every net across a tile pin, the wire from each H-tree
leaf into its tile among them. Both now read the tiles' SPEF again after it.
On r25 (= r23), with the flow's own extracted SPEFs::

    insertion, func SS   clk registers 473.5 / 498.3 / 566.6 ps, skew 93.0  ->  488.6 / 510.7 / 566.6 ps, skew 78.0
                         clk tiles     473.5 / 496.1 / 527.0 ps             ->  488.6 / 509.6 / 535.9 ps
    flat, func FF hold   Parasitics: 8 drivers with loads left out, 3896 loads behind a tile port
                         flat func FF hold: WNS 5.1 ps, worst across tiles 23.1 ps        (before)
                         Parasitics: 0 drivers with loads left out, 0 loads behind a tile port
                         flat func FF hold: WNS 5.1 ps, worst across tiles 31.8 ps        (after)

The insertion script was seen to fail on a tile SPEF without its clock net
(``FAIL: 16 clock drivers lack parasitics, such as clk_htree_leaf00/Y``).
The other flat sessions and the clock-tree check were not run again.

What was not run
----------------

Neither level went through ``make signoff`` on a clean checkout, the top
was not routed or signed off on the new outline, no hand-off views were
built, and the top's power on the new outline is not measured. The die goal
stays in ``signoff/pending``.
