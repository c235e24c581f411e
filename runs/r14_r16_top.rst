=======================================================
r14 to r16: the top's clock leaves split again
=======================================================

These runs rebuild the top from its clock tree on r12's placement, with the
routed tile r09's views, to clear the last miss of r13's sign-off run
(clock-pin slew at TT). Each changes only ``clock_split_leaves`` in
``flow/top/clock_htree.tcl``. r15 was stopped in detailed routing; r16
follows from its global routes.

r14 (commit e72516a)
--------------------

Diagnosis of r13: the four pins over 60 ps at TT (64.976 ps) hung on
``clknet_4_1__leaf_g_input[3].u_reader.delay_clk``, whose 10 clock pins spread
from x = 319.2 to 417.5 um (98 um), driven by a BUFx16f in SLVT at its
centre. The split had skipped it because the net also held ``clkload176``, an
INVx8 that the tree builder adds as a dummy load, and the split took only
nets whose loads are all registers. A census of the global-routed r13
database found 7 such register leaves over 60 um with a dummy load (up to
130 um). The fourth failing pin, ``u_output_port.mvo_data[43]``, was at
62.4 ps.

Change: a buffer or inverter whose output drives nothing counts as a passive
load, so these nets are split too (each group behind a new BUFx6f at its
centre, one stage more for every load of the net).

An own OpenSTA session (typical libraries, the final database, its SPEF,
register clock pins only) reads r13's final database as sign-off did
(64.976 ps at ``delay_line[5][10]``), so it served to judge r14 before its
sign-off run.

Flow (12 threads)::

    4_1_cts   24 clock nets split (r13: 16); 2,583 hold buffers; setup slow WNS 6.9 ps, hold fast WNS 14.8 ps
    5_1_grt   no further split; 519 hold buffers; setup slow WNS 12.6 ps, hold fast WNS 14.8 ps
    5_2_route 10,159 violations after the first pass, 0 at the end, 35 min 18 s
    5_4_eco   Routed: setup slow WNS 39.3 ps, hold fast WNS 0.1 ps
              Tile clock pins at SS: 22.2 ps spread before balancing, 8.7 ps after 14 leaf swaps
              12 threshold swaps in all; hold fast WNS 5.2 ps
    6_report  clock SS tile pins 294.9 ps mean, 8.7 ps spread; clk flops 482.3 ps mean, 94.5 ps spread
    own TT session on 6_final: worst register clock pin 32.7 ps (r13: 64.976 ps)

Sign-off (``make signoff-top SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, every
check, with the clock-slew row taken out of ``signoff/pending`` beforehand,
54 min; ``runs/signoff.csv`` holds its figures)::

    PASS  lock, size, structure, design, equiv, parasitics, electrical, slack, placement,
          corners, crossings, grid, exceptions, constrained, sdc, bench, gatesim, macros,
          power, routing, coverage, ir, lvs, rtl, mutants, drc, levels, goals
          slack   setup/func/SS +0.034704 ns; hold/func/FF +0.005223 ns; hold/shift/SS +0.025834 ns
          ir      drop/VDD 1.8423 %, drop/VSS 1.9249 % (at most 2)
          mutants 26 of 30 caught (86.667 %); control 19 of 20 (95 %)
          clocks  slew/func/TT 32.719 ps (at most 60), 0 of 5733 pins over
    FAIL  clocks  port_skew/func/SS/clk: 0.058954 ns (at most 0.050863),
                  u_input_writer.beat_data[57]$_DFF_P_/CLK at 0.5086, mean 0.4496; 14 of 637 port registers over
                  port_skew/func/TT/clk: 0.051032 ns, the same register; 1 of 637 over
    figures: setup_slack_ns=0.034704 hold_slack_ns=0.0052 power_mw=460.77
    SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: clocks

The slew is fixed, and a new miss follows from the same change. In an own
OpenSTA session at SS, the late port registers all hang on new split
buffers: ``clk_split28`` to ``clk_split30`` (input writer ``beat_data``, behind
``clkbuf_leaf_33_clk_regs``, whose 16 loads had spread over 120 um) and
``clk_split40``, ``clk_split41`` and ``clk_split16`` (output port). Each split
adds a stage to its loads, and the trims that bring early nets to the mean
run before it. Taking those six buffers to SLVT in the same session moved the
worst port register by only 5.2 ps, and a Vt swap is all that the routed
database allows, so the ECO cannot close it.

Own checks were not run on r14: r15 followed at once on the same build.
The own OpenSTA sessions of this record (register clock pins at TT, and
port registers at SS, found as the registers on timed paths from input
ports or to output ports) are scratch scripts outside the repository; they
are not checks of the project.

.. image:: pictures/r14_qrd_top_routed.png
   :width: 400

r15 (stopped in detailed routing)
---------------------------------

Change: a net whose driver is a buffer is split over copies of that buffer
instead of behind new ones. The group nearest the buffer stays on it, each
other group gets a copy at its centre on the buffer's input net, and every
load keeps its number of stages. Nets driven by anything else (a clock gate)
are split as before.

At global route, in the same own sessions (estimated parasitics), the port
registers spread from 28.2 ps before to 58.7 ps after their mean at SS (r14 at
the same stage: 75.5 ps after), but a register clock pin reached 70.9 ps of
slew at TT (r14: 46.3 ps): ``u_output_port.mvo_data[115]`` on
``clk_trim46_out``. A trim is inserted beside the net's driver, so the group
kept on ``clk_trim46`` (x = 99 um) lay 30 to 55 um east of it. The run was
stopped.

r16
---

Change: the buffer that keeps a group moves to that group's centre, as the
copies sit at theirs (buffers whose placement is fixed stay).

Flow (12 threads; a CI dry run shared the machine during CTS and global
route)::

    4_1_cts   24 clock nets split, all by copies of their drivers; 2,608 hold buffers;
              setup slow WNS 12.4 ps, hold fast WNS 14.5 ps
    5_1_grt   no further split; 522 hold buffers; setup slow WNS 16.2 ps, hold fast WNS 14.8 ps
    own sessions at global route: port registers 21.9 ps before to 47.0 ps after their mean
              at SS (own metric); worst register clock pin 45.1 ps at TT
    5_2_route 10,222 violations after the first pass, 0 at the end, 54 min 13 s
    5_4_eco   Routed: setup slow WNS 36.9 ps, hold fast WNS 2.4 ps
              Tile clock pins at SS: 21.6 ps spread before balancing, 9.5 ps after 14 leaf swaps
              8 threshold swaps in all; hold fast WNS 5.1 ps
    6_report  clock SS tile pins 295.2 ps mean, 9.5 ps spread; clk flops 479.4 ps mean, 91.0 ps spread
    own sessions on 6_final: worst register clock pin 35.5 ps at TT; port registers 28.6 ps
              before to 42.9 ps after their mean at SS (own metric)

Sign-off (``make signoff-top SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, every
check, with the port-window rows taken out of ``signoff/pending`` beforehand;
``runs/signoff.csv`` holds its figures)::

    PASS  lock, size, structure, design, equiv, parasitics, electrical, slack, placement,
          corners, crossings, grid, exceptions, clocks, constrained, sdc, bench, gatesim,
          macros, power, routing, coverage, ir, lvs, rtl, mutants, drc, levels, goals
          slack   setup/func/SS +0.02452 ns (mvo_ready to the output port's clock gate);
                  hold/func/FF +0.005061 ns; hold/shift/SS +0.021528 ns;
                  output_hold/func/FF +0.026417 ns at mvo_data[33]
          clocks  port_skew/func/SS/clk 0.034372 ns (at most 0.050863), 0 of 637 over;
                  slew/func/TT 35.509 ps (at most 60), 0 of 5733 pins over
          ir      drop/VDD 1.8414 %, drop/VSS 1.924 % (at most 2)
          mutants 26 of 30 caught (86.667 %); control 19 of 20 (95 %)
    figures: setup_slack_ns=0.02452 hold_slack_ns=0.00506 power_mw=460.88
    SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off by the sign-off command at r16, on the routed tile
r09's views.

Own checks on r16 (``make check-flat-timing check-clock-tree check-channels
check-vt-top`` and ``make verify-scan-top``, each on the copies that the
checks take of r16's database and of its sign-off run's netlist and
parasitics)::

    PASS: SLVT is 6.3% of 31776 cells, at most 28%
    Tile to tile: 2736 connections, longest 8.688 um
    Tile to strip: 423 connections, longest 154.343 um
    FAIL: 466 channel crossings miss the rule (straight, at most 1.5 channel widths)
    clk: 77843 registers, insertion 444.9 to 543.6 ps, skew 98.7 ps        (func and shift, SS)
    axi_clk: 114 registers, insertion 496.2 to 508.8 ps, skew 12.5 ps
    Tile clock pins: 284.6 to 294.6 ps, spread 10.0 ps
    clk: 77843 registers, insertion 296.9 to 396.1 ps, skew 99.2 ps        (func and shift, FF)
    axi_clk: 114 registers, insertion 301.5 to 305.6 ps, skew 4.1 ps
    Tile clock pins: 217.2 to 231.9 ps, spread 14.7 ps
    PASS: clock tree in mode func at SS, func at FF, shift at SS, shift at FF
    flat func SS setup: WNS -2.3 ps, TNS -2.3 ps, 1 failing endpoints, worst across tiles 142.9 ps
    flat func FF hold: WNS -10.4 ps, TNS -237.2 ps, 85 failing endpoints, worst across tiles 26.2 ps
    flat shift SS setup: WNS 2387.4 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 2532.7 ps
    flat shift FF hold: WNS -5.7 ps, TNS -32.3 ps, 13 failing endpoints, worst across tiles 26.2 ps
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 77957 flops on them, every chain flushed 256 shifts

The flat misses are all at the strip's ports: ``mvo_ready`` to the output
port's clock gate (setup), and the ``mvo_data`` outputs (hold, for example
``mvo_data[33]`` required at 322.1 ps and reached at 311.7 ps at FF). The
flat check sets its port budgets from the mean clock arrival of all
registers, the tiles' flops included, where sign-off, which times the tiles
by their views, passes the same ports (setup +24.5 ps, output hold
+26.4 ps). The check passed on r13; r16's output-port registers sit up to
28.6 ps before the port registers' mean at SS, and what moved these paths
between r13 and r16 was not diagnosed. The ECO cannot add hold delay without
a new route, so the miss is open in ``signoff/pending``.

The clock-tree check passes with little room: 98.7 ps of skew at SS and
99.2 ps at FF against 100, and 14.7 ps of tile clock-pin spread at FF
against 15. The channel misses are those of r13 (202 jogs of 0.096 um and one
of 0.336 um on the M4 crossings, 263 strip-to-tile nets longer than 11.952 um).

.. image:: pictures/r16_qrd_top_routed.png
   :width: 400
