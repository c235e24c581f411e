==========================================
r10 and r11: the top through routing
==========================================

Both runs take the top from its placed database (r08's placement with the
stitched scan chains, commit 3a064b2 and later flow edits) through the
H-tree, global and detailed routing, the ECO stage and the GDS. The top
was laid out against tile views written earlier in the day from a tile
database before its routing (slow clock insertion 217.1 ps mean); sign-off
reads the views of the routed tile r09 (210.4 ps). The tile's LEF is the
same file in both.

r10 (commit 7c58e53)
--------------------

::

    5_1_grt   setup slow WNS 5.3 ps, hold fast WNS 14.6 ps
              clock SS tile pins 302.0 ps mean, 10.7 ps spread, tile flops 545.9 ps
    5_2_route 9,952 violations after the first pass, 0 at the end,
              1 h 45 min 56 s on 4 threads, 15.0 GB
    5_4_eco   Routed: setup slow WNS 35.7 ps, hold fast WNS -4.1 ps
              ECO: 5 hold buffers, 14 nets to route again, then
              "Completing 10% with 45475 violations" (stopped)

The ECO's detailed route assigned tracks to all 36,143 nets again rather
than to the 14 it had opened, so it would have taken as long as the first
route. It was stopped, and the stage now only reports and makes threshold
swaps (``TOP_ECO_REPAIR = 0``). The final stage then wrote the GDS.

A sign-off run (``signoff run signoff/qrd_top.toml -j 12``) was stopped
during its DRC check, once the failures below were clear::

    FAIL  equiv        fail macros: 1 of 4308 macro inputs differ from the synthesised
                       netlist: g_input[0].u_bank.u_sram.u_macro/clk
    FAIL  gatesim      12 of 24 items passed; every test fails on the final netlist from
                       the first result
    FAIL  slack        hold/func/FF: -0.004091 ns ... to g_input[3].u_bank.u_sram.u_macro/wd_in[57]
                       hold/shift/SS: -0.07883 ns, rst_n to u_core_reset_sync.stages[0]$_DFF_P_/D
    FAIL  electrical   slew/func/SS: 17 pins over; worst _38459_/A2 0.4979 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 68.714 ps (at most 60), u_output_port.mvo_addr[4]$_DFF_P_/CLK
    FAIL  routing      rules/Min_Area/M2: 21136 ..., rules/Corner_Spacing/M3: 1847 ...
    FAIL  lvs          gds/wires: 4 wires, vias or pins of the database are missing from the GDS
    FAIL  structure    2 constant outputs, 15 unread inputs not listed under [[allow]]
    FAIL  crossings    95 crossings with no [[crossing]] entry: u_axi_regs.sigma_exponent[5]
                       (axi_clk) to u_issue_queue.sigma_exponent_copy[5] (clk), ...
    ERROR rtl, mutants read_slang: yosys exited with -9
    PASS  bench, coverage, design, placement, grid, parasitics, corners, constrained,
          exceptions, sdc, macros, size

Causes and the fixes that went into r11 (commit e7cd022):

- The SRAM clock taps were chosen by clock domain alone, and a clock gate's
  output keeps its master's domain, so input bank 0's SRAM was clocked by the
  output port's gated clock. Every result was then wrong. Taps are now traced
  back to the port through buffers and inverters only.
- The flow repairs hold in the functional constraints, where the resets have
  a hold false path. Shift mode times them as plain inputs up to the first
  synchronizer stage. The flow now reads a copy of the functional
  constraints without those false paths and with the shift mode's budget.
- A trim buffer (BUFx4f) took all the loads of its leaf net, 37 clock pins
  over 60 ps at TT. Trims are now BUFx6f.
- Long strip-to-tile nets driven by INVx1 passed repair on the global
  route's estimate. Repair now aims 20% under the slew and capacitance
  limits.
- The routing failures came from the ECO stage: extraction reorders each
  net's wire and drops the router's min-area patches, and the stage wrote
  the extracted database. ``drt::check_drc`` over one window found 0 markers
  on ``5_3_fillcell.odb`` and 10 on ``5_4_eco.odb``. Extraction now runs in a
  session of its own.
- Hold misses at the SRAM write data and the remaining slew misses are fixed
  on the routed database by threshold swaps, which keep each cell's outline
  and pins. On r10's database this gave 12 swaps, hold fast WNS +0.2 ps, and
  left 6 of 17 slew violators.
- ``axi_clk`` and ``clk`` are synchronous and edge-aligned, so
  ``related_clocks`` says so. The unread AXI bits and the constant response
  bits are as the interface defines them and are listed under ``[[allow]]``.
- ``rtl`` and ``mutants`` each read the whole RTL in Yosys (about 32 GB), and
  the two ran at the same time; the out-of-memory killer stopped both.

r11 (commit e7cd022)
--------------------

The tree and everything after it were built again, on 12 threads::

    4_1_cts   g_input\[0\].u_bank.u_sram.u_macro clock on clknet_leaf_32_clk, 285.1 ps at FF
              repair_timing: Inserted 2216 hold buffers
    5_1_grt   setup slow WNS 4.1 ps, hold fast WNS 14.9 ps
    5_2_route 10,093 violations after the first pass, 3 (Rect Only, M4) from the 4th
              to the 49th pass, 0 at the end; 1 h 8 min 32 s on 12 threads, 16.1 GB
    5_4_eco   Routed: setup slow WNS 32.8 ps, hold fast WNS -0.8 ps
              ECO: 4 threshold-voltage swaps, 4 slew violations left
              After the swaps: setup slow WNS 32.8 ps, hold fast WNS 4.3 ps
    6_report  clock SS tile pins 286.5 ps mean, 20.3 ps spread, tile flops 530.5 ps
              clock SS clk flops 533.5 ps mean, 74.1 ps spread; axi_clk flops 548.7 ps

Sign-off (``signoff run signoff/qrd_top.toml -j 10 --record --only`` every
check but ``mutants``, which was left out so that its Yosys read would not
meet the ``rtl`` check's)::

    PASS  size, placement, structure, design, equiv, parasitics, corners, crossings,
          grid, constrained, exceptions, sdc, bench, macros, gatesim, power, routing,
          coverage, lvs
    FAIL  electrical   slew/func/SS: 4 pins over; worst _38459_/A2 0.3751 ns (at most 0.32)
    FAIL  slack        hold/shift/SS: -0.083728 ns, rst_n to u_core_reset_sync.stages[0]$_DFF_P_/D
    FAIL  clocks       slew/func/TT: 78.912 ps (at most 60), u_output_port.mvo_data[111]$_DFF_P_/CLK;
                       21 of 5733 pins over
    FAIL  ir           drop/VDD: 14.612 % (at most 2), 102 mV at place4221 (158.112, 454.95)
    FAIL  drc          rule/M4.W.3: 10 of 'M4 vertical width may not be an even integer
                       multiple of its minimum width'; rule/M5.W.3: 4 (470 of 2346 windows)
    ERROR rtl          read_slang: yosys exited with -9
    PASS  levels, goals (bench_matrix_interval_cycles 12, at most 12)
    figures: setup_slack_ns=0.027374 hold_slack_ns=-0.083 power_mw=460.15
    SIGNOFF FAIL qrd_top (not signed off): 22 passed; failed: rtl, ir, drc, slack,
    clocks, electrical; not run: mutants

The fixes of r10 held: the SRAM clocks, gate simulation, routing, LVS,
structure and crossings pass, and the hold misses at the SRAM write data are
gone. Still open, with their causes in ``signoff/pending``:

- The resets' shift-mode hold is unchanged (-84 ps). The copy of the
  functional constraints was read on top of those loaded at placement, and
  ``read_sdc`` adds to the constraints without removing the hold false path,
  so repair never saw the check (``4_cts.sdc`` still has it).
- The INVx1 that inverts ``scan_mode`` for the reset bypass passed repair
  even at 20% margin; the swap to SLVT took its slew from 498 to 375 ps.
- A leaf of the output port's gated clock tree drives more flops than the
  typical corner's 60 ps slew limit allows.
- IR drop: the rows between the strip and tile row 0 have no M5 straps, so
  that the tiles' north pins can cross the channel, and take their supply
  over the rails from far away.
- DRC: the H-tree's non-default rule makes its M4 and M5 wires 0.048 um
  wide, twice the minimum, and the deck forbids even multiples.
- The ``rtl`` check was stopped by the out-of-memory killer again, this time
  beside a CI trial run, and once more in a rerun beside flat timing. Run
  alone on the same database (``--only rtl``, 211 s) it passed its 7 items;
  9 of 22,144 compare points rest on 20,000 random cycles rather than a
  proof.

Own checks on r11::

    PASS: SLVT is 6.4% of 31117 cells, at most 28%
    Tile to tile: 2736 connections, longest 8.688 um
    Tile to strip: 421 connections, longest 138.292 um
    FAIL: 1134 channel crossings miss the rule (straight, at most 1.5 channel widths)
    flat func SS setup: WNS 12.2 ps, TNS 0.0 ps, 0 failing endpoints
    flat func FF hold: WNS -1.8 ps, TNS -1.8 ps, 1 failing endpoints
    flat shift SS setup: WNS 2436.9 ps, TNS 0.0 ps, 0 failing endpoints
    flat shift FF hold: WNS -70.4 ps, TNS -97.6 ps, 4 failing endpoints, worst across tiles -1.8 ps
    clk: 77843 registers, insertion 472.6 to 576.7 ps, skew 104.1 ps      (func, SS)
    axi_clk: 114 registers, insertion 544.2 to 558.2 ps, skew 14.0 ps
    Tile clock pins: 272.4 to 292.5 ps, spread 20.1 ps
    chain scan_in[9] -> scan_out[9]: 3693 of 7411 shifted bits wrong (first at shift 1876)
    SCAN FAIL qrd_top: 1 problems

Of the 1,134 channel reports, 696 are the edge tiles' unconnected outward
outputs, which the check counts although they have no net, 202 are jogs of
0.096 to 0.336 um, and 233 are strip-to-tile nets of tile row 0 longer than
11.952 um. The scan flush of chain 9 failed the same way on r10; the other
11 chains flush clean. The clock-tree check ran in ``func`` at SS only;
the other modes and corners were not run on r11.

.. image:: pictures/r11_qrd_top_routed.png
   :width: 400
