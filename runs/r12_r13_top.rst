===================================================
r12 and r13: the top rebuilt from r11's findings
===================================================

r12 rebuilds the top from synthesis with the fixes that r11's sign-off run
called for; r13 repeats its tree and everything after it with the clock
leaves split.

r12 (commits 3748d91 to c65a4c1)
--------------------------------

r12 rebuilds the top from synthesis, since the flow's constraints are a
synthesis input, against the views of the routed and signed-off tile r09
(the earlier runs had used views written before the tile's routing). Its
changes, each from a finding of r11's sign-off run:

- Power grid: the M5 straps are kept off the columns of the tiles' north and
  south pins only (each pin's track widened by 0.096 um, 109 columns), not
  off the whole channel. The channel above each tile now carries 7 to 16
  straps of each supply where r11 had 1 or 2, so the rows between the strip
  and tile row 0 are fed from above. The floorplan check tests both rules
  (no strap within the layer's spacing of a pin track, at least 4 straps of
  each supply across every channel): r12's placed top passes, r11's fails the
  second, and r12's with one strap added on a pin track fails the first.
- H-tree rule: three times the minimum width (0.072 um on M4 and M5,
  0.096 um on M6 and M7), since the deck forbids even multiples.
- Flow constraints: ``scan_mode`` is left free (held constant, its nets were
  skipped by repair: the inverter for the resets' bypass drove 680 ps of
  slew at global route), and the resets' hold exception is removed with
  ``unset_path_exceptions`` from placement on, with the shift mode's hold
  budget on both resets. ``read_sdc`` of a copy, as in r11, had added to the
  constraints without removing the exception.
- Clock leaves: the tree builder gets clusters of at most 16 sinks within
  20 um.
- ECO stage: the 16 H-tree leaf buffers take a slower threshold flavor where
  their tile's clock pin is early (same outline and pins, no routing), and
  the hold swaps take launch flops of paths under 5 ps of slack.

Flow (12 threads)::

    1_synth   24,025 cells, macros included
    3_place   setup slow WNS 99.0 ps, hold fast WNS -9.7 ps (SRAM write data, before the tree)
    4_1_cts   4,272 hold buffers; setup slow WNS 13.2 ps, hold fast WNS 14.9 ps
    5_1_grt   no overflow; 506 hold buffers; setup slow WNS 8.4 ps, hold fast WNS 15.0 ps
    5_2_route 10,174 violations after the first pass, 0 at the end, 43 min 7 s, 12.8 GB
    5_4_eco   Routed: setup slow WNS 35.7 ps, hold fast WNS 4.1 ps
              Tile clock pins at SS: 21.2 ps spread before balancing, 7.7 ps after 13 leaf swaps
              1 slew swap, 2 hold swaps; hold fast WNS 5.2 ps
    6_report  clock SS tile pins 294.6 ps mean, 7.7 ps spread, tile flops 531.1 ps
              clock SS clk flops 500.3 ps mean, 93.0 ps spread; axi_clk flops 500.3 ps

Sign-off (``signoff run signoff/qrd_top.toml -j 10 --record``, every check,
47 min 38 s)::

    PASS  lock, size, placement, structure, design, equiv, parasitics, corners,
          crossings, grid, constrained, exceptions, sdc, bench, gatesim, macros,
          power, routing, coverage, lvs, rtl, levels, goals
    FAIL  electrical   fail pending/slew/func/SS: nothing fails under the pending row
                       (slew/func/SS: 0 pins over; worst _37842_/Y 0.3062 ns, at most 0.32)
    FAIL  slack        fail pending/hold/shift/*: nothing fails under the pending row
                       (hold/shift/SS +0.028415 ns; hold/func/FF +0.005219 ns; setup/func/SS +0.017816 ns)
    FAIL  ir           fail pending/drop/*: nothing fails under the pending row
                       (drop/VDD 1.8409 %, drop/VSS 1.9233 %, at most 2, at output bank 1's SRAM)
    FAIL  drc          fail pending/rule/M4.W.3 and rule/M5.W.3: nothing fails under the pending row
                       (470 of 2,346 windows; 0 markers in the judged rules)
    OPEN  clocks       slew/func/TT: 95.099 ps (at most 60), u_output_port.mvo_data[171]$_DFF_P_/CLK;
                       26 of 5733 pins over
    ERROR mutants      Yosys cannot read the RTL: the out-of-memory killer stopped its read
                       (13 GB resident) while the rtl check's read ran beside it
    figures: setup_slack_ns=0.017816 hold_slack_ns=0.005219 power_mw=460.49
    SIGNOFF FAIL qrd_top (not signed off): 23 passed; failed: mutants, ir, drc, slack,
    electrical; open: clocks

Each of r11's misses is gone: slew, shift hold, IR drop and the DRC width
markers now pass, and the four failures above are the pending rows written
for r11, which the run fails since nothing fails under them. The rows were
taken out after the run. Two items stay:

- Clock-pin slew at TT got worse (95.1 ps against r11's 78.9). The clusters'
  limit did not bound the leaves of the output port's gated clock: the leaf
  nets of that tree took loads along up to 130 um of the north edge, where
  the port's registers sit by their pins, and every such leaf was trimmed
  (its registers were early), so one BUFx6f drove 16 loads over 130 um
  (``clk_trim39``, 112 ps at SS). r13 splits such nets.
- The mutant check could not read the RTL for lack of memory; CI runs it
  alone on every landing.

Own checks on r12::

    check_top_floorplan: PASS (3500 checks)
    PASS: SLVT is 6.3% of 31550 cells, at most 28%
    Tile to tile: 2736 connections, longest 8.688 um
    Tile to strip: 423 connections, longest 155.022 um
    FAIL: 463 channel crossings miss the rule (straight, at most 1.5 channel widths)
    clk: 77843 registers, insertion 465.5 to 558.5 ps, skew 93.0 ps        (func and shift, SS)
    axi_clk: 114 registers, insertion 496.2 to 509.0 ps, skew 12.8 ps
    Tile clock pins: 284.3 to 292.3 ps, spread 8.0 ps
    PASS: clock tree in mode func at SS (and in shift at SS)
    clk: 77843 registers, insertion 302.5 to 393.9 ps, skew 91.4 ps        (func and shift, FF)
    axi_clk: 114 registers, insertion 301.4 to 305.5 ps, skew 4.1 ps
    Tile clock pins: 215.7 to 229.7 ps, spread 14.0 ps
    PASS: clock tree in mode func at FF (and in shift at FF)
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 77957 flops on them, every chain flushed 256 shifts
    flat func SS setup: WNS 9.1 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 130.0 ps
    flat func FF hold: WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 31.7 ps
    flat shift SS setup: WNS 2398.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 2519.7 ps
    flat shift FF hold: WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 31.7 ps

The channel misses are 202 tile-to-tile jogs (201 of 0.096 um, one of
0.336 um, all on the M4 crossings of the rotation buses between columns) and
261 strip-to-tile nets of tile row 0 longer than 11.952 um. The scan flush
now delays every register's output by 10 ps in the simulation models: in
zero-delay simulation a register on a deeper clock branch took its
neighbour's new value, which on r10 and r11 made strip chain 9 lose a stage
at its 700th flop (five more clock cells than the 699th). On r11 that link
had +19.6 ps of shift hold at FF in an own timing session.

.. image:: pictures/r12_qrd_top_routed.png
   :width: 400

r13 (commit 99ee541)
--------------------

The tree and everything after it were built again, with one change: after
the trims at the tree and again before global route, every clock net whose
register loads spread over more than 60 um (half perimeter of their box) is
split, in order along x, into groups of at most 40 um and 16 loads, each
driven by a BUFx6f at its centre. It split 16 nets at the tree and none
before global route; in a trial on r12's tree, 6 of the 16 were trims on the
output port's gated clock. The placement is r12's.

Flow (12 threads)::

    4_1_cts   16 clock nets split; 4,350 hold buffers; setup slow WNS 11.8 ps, hold fast WNS 14.8 ps
    5_1_grt   no overflow, no further split; 586 hold buffers; setup slow WNS 9.0 ps, hold fast WNS 14.7 ps
    5_2_route 10,380 violations after the first pass, 0 at the end, 50 min 51 s (beside a CI
              trial run and the own checks' self-test), 15.2 GB
    5_4_eco   Routed: setup slow WNS 36.9 ps, hold fast WNS 3.2 ps
              Tile clock pins at SS: 20.8 ps spread before balancing, 7.7 ps after 13 leaf swaps
              1 slew swap, 3 hold swaps; hold fast WNS 4.9 ps
    6_report  clock SS tile pins 293.7 ps mean, 7.7 ps spread, tile flops 530.3 ps
              clock SS clk flops 503.4 ps mean, 86.3 ps spread; axi_clk flops 524.1 ps

Sign-off (``signoff run signoff/qrd_top.toml -j 10 --record``, every check,
with the clock-slew row taken out of ``signoff/pending`` beforehand, 51 min)::

    PASS  lock, size, structure, design, equiv, parasitics, electrical, slack, placement,
          corners, crossings, grid, exceptions, constrained, sdc, bench, gatesim, power,
          routing, macros, coverage, lvs, ir, rtl, mutants, drc, levels, goals
          slack   setup/func/SS +0.025827 ns; hold/func/FF +0.004897 ns; hold/shift/SS +0.015168 ns
          ir      drop/VDD 1.8423 %, drop/VSS 1.9249 % (at most 2)
          mutants 26 of 30 caught; survivors 0, 10, 15, 20; control survivor 98
          drc     470 of 2,346 windows, 0 markers in the judged rules
    FAIL  clocks       slew/func/TT: 64.976 ps (at most 60), g_input[3].u_reader.delay_line[5][10]$_DFF_P_/CLK;
                       4 of 5733 pins over (and the same in shift)
    figures: setup_slack_ns=0.025827 hold_slack_ns=0.004897 power_mw=460.64
    SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: clocks

The split took the output port's clock pins under the limit, and the mutant
check ran to its end this time, beside the rtl check, on 47 GB of memory and
64 GB of swap. The one miss left is a leaf of input reader 3's gated delay
clock: 11 loads on a BUFx16f in SLVT, 68.4 ps at SS, within the 60 um under
which the flow does not split a net. A Vt swap cannot help (the driver is
SLVT already), so its fix needs a new tree and route; the row is back in
``signoff/pending``.

Own checks on r13::

    check_top_floorplan: PASS (3500 checks)
    PASS: SLVT is 6.3% of 31766 cells, at most 28%
    Tile to tile: 2736 connections, longest 8.688 um
    Tile to strip: 423 connections, longest 155.022 um
    FAIL: 463 channel crossings miss the rule (straight, at most 1.5 channel widths)
    clk: 77843 registers, insertion 473.3 to 559.6 ps, skew 86.3 ps        (func and shift, SS)
    axi_clk: 114 registers, insertion 519.6 to 532.7 ps, skew 13.1 ps
    Tile clock pins: 283.3 to 291.1 ps, spread 7.8 ps
    clk: 77843 registers, insertion 312.0 to 392.9 ps, skew 80.9 ps        (func and shift, FF)
    axi_clk: 114 registers, insertion 315.0 to 319.8 ps, skew 4.8 ps
    Tile clock pins: 215.1 to 228.8 ps, spread 13.6 ps
    PASS: clock tree in mode func at SS, func at FF, shift at SS, shift at FF
    flat func SS setup: WNS 8.6 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 118.7 ps
    flat func FF hold: WNS 4.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 22.9 ps
    flat shift SS setup: WNS 2398.3 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 2508.4 ps
    flat shift FF hold: WNS 4.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 22.9 ps
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 77957 flops on them, every chain flushed 256 shifts

The channel misses are those of r12 (202 jogs, 261 long strip nets), since
the placement and the routing of the signal nets across the channels are
alike.

.. image:: pictures/r13_qrd_top_routed.png
   :width: 400
