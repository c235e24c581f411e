==========================================================
r17 to r19: hold budget, channels and clocks, one rebuild
==========================================================

These runs rebuild both levels from the committed files after five changes,
each aimed at a miss or open item of r09 and r16:

* the tile's hold budget is counted once for each path between tiles
  (inputs change 22 ps before the tile's mean clock edge, outputs are held
  to it), where r09 padded both ends by 60 ps,
* the top's placement rows are cut in the vertical channels except their
  middle bands, and the strip's registers at the row-0 tile pins are placed
  right above those pins,
* the strip's registers aim 30 ps after the tiles' flops at global route,
  with SLVT delay taps, and each SRAM gets a leaf clock driver beside its
  clock pin,
* the top's ECO repairs and routes incrementally, and pads the clk outputs'
  hold for the gap at FF between the tiles' mean and the strip's reference,
* the own clock-tree check also reads the SRAM clock pins, and flat timing
  runs at SS and FF in both modes.

r17 (tile, stopped in its ECO)
------------------------------

r17 built the tile on the new budget with the outline of r09 (105.84 um) on 8
threads. Synthesis, floorplan and placement were identical to r09. The clock
tree stage inserted 3,278 hold buffers (r09: 4,208), and the routed database
held 6,190.8 um2 of cells and taps, 57.59% of the 103.68 um core (r09:
6,260.4 um2, 58.24%). On the next smaller outline (103.68 um, core
101.52 um) the same area would be 60.07%, so the outline stays; *Scoria-QRD
specification*, Floorplan, gives the steps. Before the ECO, setup at
SS was +15.6 ps and hold at FF +4.96 ps. The session ended during the ECO's
detailed route, and r18 repeats the run on 10 threads.

r18 (tile, commit 03b9ef6 and later, 10 threads)
------------------------------------------------

Flow (``make tile-final tile-views NUM_CORES=10``, 1 h 16 min in all)::

    4_1_cts   Inserted 3278 hold buffers
    5_1_grt   Inserted 48 hold buffers; Clock clk slack 4.727
    5_2_route 27 min 46 s, 15.8 GB peak
    5_4_eco   Before the ECO, slow: setup 19.89 ps, hold 36.78 ps
              Before the ECO, fast: setup 105.33 ps, hold 2.20 ps
              ECO reroutes 112 nets; after the ECO, fast: hold 4.45 ps
    views     Clock insertion at slow: mean 209.9 ps, 193.3 to 231.9 ps over 4514 registers
              Clock insertion at fast: mean 140.1 ps, 129.5 to 153.8 ps over 4514 registers

Sign-off (``make signoff-tile SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record``,
every check, 31 min)::

    SIGNOFF PASS qrd_tile: 26 passed; not applicable: frozen, macros, antenna,
                 rebuilt, levels, goals, faults, record
    slack   setup/func/SS +0.019108 ns; hold/func/FF +0.00478 ns
            (rot_in_w_s_re[12] to rot_out_e_s_re[12]); output_hold/func/FF +0.02953 ns
            (scan_en_in to scan_en_out)
    clocks  port_skew/func/SS/clk 0.02271 ns (at most 0.050863), mean 0.2349 ns;
            slew/func/TT 27.083 ps
    ir      drop/VDD 0.36143 %, drop/VSS 0.39843 % (at most 1)
    figures: cell_area_um2=6148.2 power_mw=24.321 setup_slack_ns=0.019108 hold_slack_ns=0.00478

The early check ``sdc`` of a CI dry run failed before the sign-off
configuration's port entries followed the new budget (``min at most -0.06``
on every port); with input entries of -22 ps and output entries of 0 ps it
passes.

Own checks on r18 (``make check-tile-final``): SLVT 5.2% of 43,376 cells,
utilization 57.6% against 58% (PASS). An own scratch session (not a check of
the project) counted 3,335 hold buffers in the final database: 2,773 inside
the tile, 562 on chains that start at an input port and none on chains that
end at an output port. Cells and taps take 6,193.1 um2, 57.61% of the core.

.. list-table:: The tile before and after the hold budget
   :header-rows: 1

   * - Figure
     - r09
     - r18
   * - Hold buffers after the clock tree
     - 4,208
     - 3,278
   * - Hold buffers in the final database
     - 4,255
     - 3,335
   * - Cells and taps, utilization
     - 6,260.4 um2, 58.24%
     - 6,193.1 um2, 57.61%
   * - Setup at SS, hold at FF (sign-off)
     - +13.5 ps, +5.2 ps
     - +19.1 ps, +4.8 ps
   * - Power on the workload
     - 24.4 mW
     - 24.3 mW

r19 (top, commit 87cd15e and the ECO default of the next commit, 12 threads)
----------------------------------------------------------------------------

The top was rebuilt from synthesis on r18's views. Synthesis ran first with
the views of a placed tile from a CI dry run, since it reads the tile only as a
black box; the synthesized database is now written again from the netlist
before each floorplan, because it holds the tile's LEF master.

Flow, to the routed database (``make top-final TOP_CORES=12``)::

    2_2       Rows between tile columns: 1438 rows cut at the rotation pins,
              186 row spans kept in the middle bands.
    3_4       Placed 447 cells at the north pins of tile row 0 (7 buffers added):
              424 nets, 1.847 um mean and 3.255 um longest, 0 over 11.952 um.
    4_1_cts   eight SRAM leaf drivers, 315.5 to 328.5 ps at FF against an aim of 319.8 ps,
              10.3 to 81.5 um from the tap that each copies; 4,397 hold buffers
    5_1_grt   Tile flops 543.8 ps (with the strip's lag), strip flops 537.7 ps at SS;
              439 hold buffers
    5_1 report clock SS tile pins 275.1 ps mean, 8.7 ps spread; clk flops 534.3 ps
               clock FF tile pins 174.0 ps mean, 8.1 ps spread; clk flops 312.1 ps
    5_2_route 9,707 violations after the first pass, 0 at the end, 41 min 51 s, 15.0 GB

The ECO with repair (the default of commit 87cd15e) read::

    Routed: setup slow WNS 35.7 ps; hold fast WNS -0.9 ps
    Tiles' flops 326.6 ps, reference u_row_schedule.stage5_row[3]$_DFF_P_/CLK 289.6 ps
      at FF: gap 37.0 ps for 292 outputs.
    With the outputs' hold against the tiles: hold fast WNS -5.7 ps TNS -42.8 ps
    ECO: 32 cells added (0 by insert_buffer), 0 resized, 0 moved, 64 nets to route again.
    detailed_route: 722, 700, 698 and 4 violations after its first four passes
      (the first route: 9,707 after its first pass), about 35 minutes
    [ERROR DRT-1231] Pin g_output\[3\].u_lane.g_half\[0\].value\[4\]$_DFF_P_/SE does not
      have access point
    Error: eco.tcl, 295 No pin read from the router's message: DRT-1231

The incremental route kept the existing wires (its first pass left 722
violations against the full route's 9,707) but still passed over the whole
die, and it stopped with DRT-1231 at the scan-enable pin of a flop whose net
the ECO had not opened. The stage's handler was to open the nets named in the
router's message and route again, but the text that the router returns to
Tcl holds only the code, not the pin, so it stopped. With no time left for a
second routed ECO in this rebuild, the stage's repair went back to off by
default, and r19's ECO reran with threshold swaps alone, which see the same
raised output budgets.

ECO without repair (``make top-final TOP_CORES=12`` after that commit, 5 min)::

    Tiles' flops 326.6 ps, reference 289.6 ps at FF: gap 37.0 ps for 292 outputs.
    Tile clock pins at SS: 10.4 ps spread before balancing, 6.6 ps after 9 leaf swaps
    ECO: 32 threshold-voltage swaps (28 of them mvo_data port registers to RVT)
    After the swaps: setup slow WNS 35.7 ps; hold fast WNS 2.2 ps (outputs against the tiles)
    6_report  clock SS tile pins 279.6 ps mean, 6.6 ps spread; clk flops 506.2 ps mean
              clock FF tile pins 186.0 ps mean, 6.7 ps spread; clk flops 294.6 ps mean

Sign-off (``make signoff-top SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, every
check, 62 min)::

    FAIL  clocks  port_skew/func/FF/clk: 0.05136 ns (at most 0.050863),
                  u_input_writer.beat_data[60]$_DFF_P_/CLK at 0.3677, mean 0.3163;
                  3 of 637 port registers over
                  (SS 0.048729 ns and TT 0.049918 ns pass, on the same register)
    PASS  the 28 other checks, goals among them (die_area_um2 2.3321e+05, at most 2.34e+05)
          slack   setup/func/SS +0.02721 ns (mvo_ready to the output port's clock gate);
                  hold/func/FF +0.005446 ns; hold/shift/SS +0.018813 ns;
                  output_hold/func/FF +0.033944 ns at mvo_data[117]
          clocks  slew/func/TT 40.614 ps (at most 60)
          ir      drop/VDD 1.8384 %, drop/VSS 1.918 % (at most 2)
          mutants 26 of 30 caught (86.667 %); control 19 of 20 (95 %)
    figures: setup_slack_ns=0.02721 hold_slack_ns=0.005446 power_mw=460.09
    SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: clocks

The three late registers hang on ``clkbuf_leaf_32_clk_regs`` and
``clk_clone15``, 86 and 104 um from their driver ``clkbuf_4_5__f_clk_regs``
at x = 70 um. ``clk_clone15`` is one of the copies that the tree's own leaf
split (since r16) places at its group's centre on the leaf buffer's input
net, so the split that shortens a leaf net stretches the net above it, here
to 104 um. The next port register is about 21 ps earlier, so a split that
also bounds the net above its copies would clear the item with room; it
needs a new clock tree and route.

r20 (ECO only, on r19's routed database, not kept)
--------------------------------------------------

A routed database takes no new split, so r20 tried to pull the window in at
the ECO by raising the port registers' mean: the clock buffers over the
earliest port registers (all 8 ps or more before the mean) went to a slower
flavor, one at a time, each undone if it left a timing miss. The session
reads the arrivals as early ones with both corners loaded, and put the
latest register 42.2 ps after the mean where sign-off read 51.4 ps. With
LVT, 18 swaps moved the mean by 0.4 ps in that session; with RVT (r20), 18
swaps moved it by 1.2 ps, and seven leaves of the output port were undone
for hold. ``signoff run --only clocks`` on r20's final database::

    fail port_skew/func/FF/clk: 0.051184 ns (at most 0.050863),
         u_input_writer.beat_data[60]$_DFF_P_/CLK at 0.3677, mean 0.3165; 3 of 637 over

The mean moved by 0.2 ps at sign-off, so slowing the early side cannot close
the 0.5 ps: the 637 registers outweigh the few that a swap moves. The change
was not kept, and the ECO and final stages were run again from the committed
files, which rebuilt r19's final database.

Own checks on r19 (``make check-flat-timing check-clock-tree check-channels
check-vt-top``, ``make verify-scan-top verify-fourstate``)::

    flat func FF hold:  WNS 5.4 ps, 0 failing endpoints, worst across tiles 20.6 ps
    flat func SS hold:  WNS 18.8 ps, worst across tiles 51.8 ps
    flat func SS setup: WNS 18.0 ps, worst across tiles 244.1 ps
    flat shift FF hold: WNS 5.4 ps, worst across tiles 20.6 ps; shift SS setup +2432.7 ps
    PASS  flat timing in both modes at SS and FF
    clk: 77843 registers, insertion 470.6 to 562.6 ps, skew 92.0 ps (SS);
         314.6 to 397.9 ps, skew 83.3 ps (FF); 369.2 to 452.9 ps, skew 83.7 ps (TT)
    Tile clock pins: spread 6.1 ps (SS), 6.7 ps (TT), 7.5 ps (FF)
    SRAM clock pins: slew 15.3 to 17.8 ps at TT, at most 22.9 ps at SS (r16: 177.9 ps at TT)
    PASS  clock tree in both modes at SS, TT and FF
    Tile to tile: 2736 connections, longest 8.592 um; 6 bend 0.096 um off their line
    Tile to strip: 424 connections, longest 3.621 um
    FAIL  channels: 6 channel crossings miss the rule
    PASS  SLVT is 6.9% of 31762 cells at the top
    SCAN PASS qrd_tile: 4 chains, 4514 flops; SCAN PASS qrd_top: 12 chains, 77957 flops,
      every chain flushed 256 shifts; FOURSTATE PASS

What moved the output paths between r13 and r16 was the strip's clock
against the tiles': the strip's mean at FF was 31.0 ps before the tiles' on
r13 (flat hold passed with +4.9 ps) and 46.8 ps on r16 (r16's splits and
trims moved the strip's registers, and its LVT delay taps slow more from FF to
SS than the SLVT H-tree and tiles, so a balance at SS leaves the strip early
at FF). The flow's port budgets count from the strip's own mean, so repair
never saw the gap. On r19 the gap at FF is 37.0 ps, measured
in the ECO session, and the outputs are padded against it there; flat hold at
FF passes with 5.4 ps at an internal strip path.

.. list-table:: Before and after, on the final layouts
   :header-rows: 1

   * - Figure
     - r09 and r16
     - r18 and r19
   * - Tile hold buffers, final
     - 4,255
     - 3,335
   * - Tile cells and taps, utilization
     - 6,260.4 um2, 58.24%
     - 6,193.1 um2, 57.61%
   * - Flat hold at FF, func and shift (worst, across tiles)
     - -10.4 / -5.7 ps; +26.2 ps across tiles
     - +5.4 / +5.4 ps; +20.6 ps across tiles
   * - Flat setup at SS, func
     - -2.3 ps
     - +18.0 ps
   * - clk skew over all registers, SS / FF
     - 98.7 / 99.2 ps
     - 92.0 / 83.3 ps
   * - Tile clock-pin spread, SS / FF
     - 10.0 / 14.7 ps
     - 6.1 / 7.5 ps
   * - Worst SRAM clock-pin slew, TT
     - 177.9 ps
     - 17.8 ps
   * - Tile-to-tile nets that bend
     - 203
     - 6
   * - Strip-to-tile nets over 11.952 um
     - 263 (up to 154.3 um)
     - 0 (at most 3.621 um)
   * - Top sign-off
     - PASS (29 checks)
     - FAIL (clocks, port window at FF by 0.5 ps)

The top's hold buffers after the clock tree rose from 2,608 (r16) to 4,397;
where they sit was not measured. The channel check's six bends lie on two pin
names in three tiles each; their cause was not read from the routed segments.
The tile's own records are above; r18's views were written one corner a
session from its final database.

Release mode on the closure builds
----------------------------------

``signoff run signoff/qrd_tile.toml --release -j 3`` on r18's build (not a
clean checkout; the release run of ``make signoff`` on one has not been
made), 52 min beside the top's::

    PASS  record  17 of 17 items passed (the figures against runs/signoff.csv)
    SIGNOFF PASS qrd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
                 levels, goals, faults

``signoff run signoff/qrd_top.toml --release -j 6`` on r19's build, 97 min
beside the tile's::

    FAIL  clocks  port_skew/func/FF/clk: 0.05136 ns (at most 0.050863), the pending row's item
    PASS  record  17 of 17 items passed; drc, mutants and the 26 other checks pass
    SIGNOFF FAIL qrd_top (not signed off): 29 passed; failed: clocks; not applicable: frozen,
                 antenna, rebuilt, faults

In release mode the pending row does not make the item open, so the top
fails until the port window is fixed.
