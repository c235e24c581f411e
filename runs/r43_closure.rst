===========================================================================
r43: both levels again, with the port registers hung on a nearer clock leaf
===========================================================================

r43 built both levels of main from a clean clone on a new machine (15
cores, 47 GB of memory, no swap): the tile at 07ade8d, whose only change
over r41's inputs is the comment of the tile's constraints on the scan
enable (Neighbour budgets), and the top at 51cce45 on that tile. The flow
ran in ``/var/cache/r43`` with ``build/`` linked to an empty folder. The
commands: ``make tile-final tile-views NUM_CORES=14``; then ``make
signoff-tile SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record`` beside ``make
top-final NUM_CORES=14 TOP_CORES=14`` (a first top run at e1ee5c3 with 12
threads was stopped in detailed routing, below); then ``make
signoff-top-checks NUM_CORES=14 TOP_CORES=14 SIGNOFF_JOBS=10
SIGNOFF_CHECKS_JOBS=2 SIGNOFF_RECORD=--record``.

The tile
--------

Synthesis at 15:10, views written at 16:22 (72 min, 14 threads, nothing
beside it). Every figure of the flow's log is r41's: 4,681 scan flops on 4
chains, the trim from 47.3 to 37.6 ps in the same 25 swaps, after it setup
+20.07 ps and hold +25.00 ps slow, +89.30 ps and +3.91 ps fast, clock
insertion at slow 189.1 to 226.7 ps (mean 209.4 ps).

Sign-off of the tile (``signoff run signoff/qrd_tile.toml -j 3 --record``,
beside the top's build)::

    PASS  clocks       10 of 10 items passed, 888 s
    figures: bench_cycles=6123 bench_matrix_interval_cycles=12 synth_cells=40811 die_area_um2=11202 core_area_um2=10750 cell_area_um2=6081.7 wire_length_um=2.096e+05 power_mw=24.965 period_ns=1.0172 setup_slack_ns=0.015654 hold_slack_ns=0.00481 timed_endpoints=23962 exceptions=3 excepted_endpoints=1612 max_delays_ns=2.0345
    SIGNOFF PASS qrd_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The same figures as r41's sign-off.

Where the clock tree gives registers to its leaves
---------------------------------------------------

r42's sign-off failed ``clocks`` at ``u_output_port.mvo_addr[1]`` to
``[4]`` (``runs/r42_closure.rst``): the port window at every corner and the
clock-pin slew at TT. The four hang on ``clkbuf_leaf_16_u_output_port.port_clk``,
22.7 to 27.2 um from its output pin, while ``clk_clone24``, a leaf of the
same gated clock, stands 9.3 to 13.0 um from them.

``clock_rehang_registers`` (``flow/top/clock_htree.tcl``, e1ee5c3) hangs a
register on a nearer leaf of the same source and polarity when its clock
pin lies more than 15 um from its leaf buffer and arrives more than 10 ps
after that leaf's registers' mean at SS; the new leaf must be at least 5 um
nearer and its registers' mean at least 10 ps earlier at SS and FF, and from
20 ps before to 5 ps after the old leaf's mean; a leaf takes at most four.
It was first called at the clock stage (placement parasitics) and in the
global-route stage's balance step (``route_balance.tcl``, after the leaf
splits). Both found nothing to move in the first top run, and the global
route came out as r42's (port registers up to +73.1 ps at SS from the
``clk`` registers' mean). That run was stopped in its detailed routing.

Why: the balance step's own global routes do not show the leaf wire's
delay. Read at that point on a copy of the same 4_cts.odb, after the
step's global route, ``mvo_addr[1]`` to ``[4]`` were 0.6 to 0.9 ps after
their leaf's mean; on the stage's final database (the flow's own global
route, after its pin access and repair) the same registers are 19.3 to
19.5 ps after it.

So the move runs on the flow's own global routes, after its repair
(``flow/top/route_rehang.tcl``, ``POST_GLOBAL_ROUTE_TCL``, 51cce45), and
routes again only the nets whose loads changed (incremental global route).
A register stays where the earlier clock would leave a path into it under
10 ps of setup at SS or a path from it under 10 ps of hold at FF. The call
in the balance step is gone; the clock stage's stays, and moved nothing on
r43.

The top
-------

Synthesis (23,875 cells, macros included) from 16:22; placement (setup
+55.0 ps slow, hold -6.9 ps fast before the tree) to 16:31; the clock stage
(3,956 hold buffers) again at 51cce45 to 17:10; global route to 17:28.

The move at global route::

    [INFO FLW-0917] u_output_port.mvo_addr[1]$_DFF_P_/CLK: 25.1 um from clkbuf_leaf_16_u_output_port.port_clk, +19.4 ps after its registers' mean at SS; it stays, since on clk_clone24 its setup slack would be 569.9 ps and its hold slack 3.9 ps (at least 10.0).
    [INFO FLW-0917] u_output_port.mvo_addr[3]$_DFF_P_/CLK: 25.5 um from clkbuf_leaf_16_u_output_port.port_clk, +19.4 ps after its registers' mean at SS; it stays, since on clk_clone24 its setup slack would be 450.9 ps and its hold slack 5.5 ps (at least 10.0).
    [INFO FLW-0918] u_output_port.mvo_addr[2]$_DFF_P_/CLK: 27.2 um from clkbuf_leaf_16_u_output_port.port_clk, +19.3 ps after its registers' mean at SS; now on clk_clone24, 12.9 um away, whose registers' mean is -32.6 ps from it at SS and -26.6 ps at FF.
    [INFO FLW-0918] u_output_port.mvo_addr[4]$_DFF_P_/CLK: 22.7 um from clkbuf_leaf_16_u_output_port.port_clk, +19.5 ps after its registers' mean at SS; now on clk_clone24, 9.3 um away, whose registers' mean is -32.8 ps from it at SS and -26.7 ps at FF.
    [INFO FLW-0910] 2 registers hung on a nearer leaf after global route.

With two of its registers gone, the leaf net was routed again, and
``mvo_addr[1]`` and ``[3]`` left the latest places too. The stage's report
(global-route parasitics), against r42's::

    5_1_grt   r43: 1,568 hold buffers; setup slow +40.4 ps, hold fast +14.7 ps, hold slow +39.4 ps
              clock SS: clk flops 534.4 ps mean, 79.3 ps spread (r42: 534.5 ps, 107.1 ps)
              clock FF: clk flops 312.6 ps mean, 63.4 ps spread (r42: 312.7 ps, 87.4 ps)
              port registers (633) -26.5 to +45.3 ps at SS, latest mvo_data[130];
                                   -15.7 to +36.8 ps at FF, latest mvo_exp[11]
              (r42: -26.5 to +73.1 ps and -15.7 to +60.8 ps, latest mvo_addr[4])

Detailed routing (14 threads) ran from 17:29 to 18:15, 46 min, and ended
clean: its iterations left 10,183, 1,191, 696, 18, 6, 2, 2 and 0 markers
(peak memory 13.9 GB). The ECO stage on the extracted parasitics::

    Routed: setup slow WNS 71.5 ps, hold fast WNS 1.7 ps, hold slow WNS 15.7 ps, setup fast WNS 300.6 ps
    Tile clock pins at SS: 13.3 ps spread before balancing, 7.7 ps after 8 leaf swaps
    3 threshold-voltage swaps (one flop for slew, two for hold), 0 setup swaps
    After the swaps: setup slow +71.5 ps, hold fast +1.7 ps, hold slow +20.9 ps

The final stage's report (``6_final``, extracted)::

    clock SS: tile pins 271.3 ps mean, 7.7 ps spread; clk flops 505.6 ps mean, 76.5 ps spread
    clock FF: tile pins 178.8 ps mean, 8.7 ps spread; clk flops 294.5 ps mean, 54.5 ps spread
    port registers (633) -25.4 to +39.8 ps at SS, latest mvo_data[136];
                         -14.6 to +31.7 ps at FF, latest mvo_exp[11]
    (r42: -25.2 to +56.1 ps and -14.5 to +48.2 ps, latest mvo_addr[4])

The top was written to GDS at 18:21, 2 h from its synthesis.

The routed top of r43 (``6_final.def``, M1 and M5 to M7, drawn by
``flow/lib/layout_picture.py`` as ``make top-picture-final`` does):

.. image:: pictures/r43_qrd_top_routed.png
   :width: 360
   :alt: qrd_top of r43 routed: the strip along the north edge over the 4x4 tile grid

Sign-off of the top
-------------------

``make signoff-top-checks NUM_CORES=14 TOP_CORES=14 SIGNOFF_JOBS=10
SIGNOFF_CHECKS_JOBS=2 SIGNOFF_RECORD=--record`` from 18:24, on the final
database of 51cce45. Its make found every stage's stamp as written and
rebuilt nothing.

``clocks`` passed, where r42's failed (r42's lines are in
``runs/r42_closure.rst``)::

    PASS  clocks       16 of 16 items passed, 298 s
        port_skew/func/SS/clk: 0.036026 ns (at most 0.050863), u_output_port.mvo_data[136]$_DFF_P_/CLK at 0.5078, mean 0.4718; 0 of 637 port registers over
        slew/func/TT: 29.317 ps (at most 60), g_output[0].u_bank.read_done$_SDFF_PP0_/CLK; 0 of 5733 pins over
        port_skew/func/TT/clk: 0.035013 ns (at most 0.050863), u_output_port.mvo_exp[11]$_SDFF_PN0_/CLK at 0.4038, mean 0.3688; 0 of 637 port registers over
        port_skew/func/FF/clk: 0.035639 ns (at most 0.050863), u_output_port.mvo_exp[11]$_SDFF_PN0_/CLK at 0.352, mean 0.3164; 0 of 637 port registers over
        slew/shift/TT: 29.317 ps (at most 60), g_output[0].u_bank.read_done$_SDFF_PP0_/CLK; 0 of 5733 pins over
        (r42: 50.906, 52.689 and 53.282 ps of port window and 75.78 ps of clock-pin slew, at mvo_addr[1] to [4])

(The items are read from the run's ``report.json``; the run prints only
failed items.) The clock-pin slew at TT is 29.3 ps, where releases 1.0 and
1.1 had 55.3 and 53.7 ps on a leaf of the same gated clock.

That run ended::

    ERROR mutants      0 of 1 items passed, 127 s
            error run: Yosys cannot read the RTL: 2. Executing SLANG frontend.; see .../mutants/read_slang.log
    ERROR rtl          0 of 1 items passed, 242 s
            error run: read_slang: yosys exited with -9: no output; see .../rtl/read_slang-written/read.log; read_verilog: yosys exited with 1: rtl/qrd_pkg.sv:78: ERROR: syntax error, unexpected TOK_ID; ...
    SIGNOFF FAIL qrd_top (not signed off): 26 passed; failed: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

The new machine has 47 GB of memory and no swap; the two checks read the
whole design in Yosys at the same time (r39: 39 GB resident for the two
reads of ``rtl`` alone), and the kernel killed the reads (exit -9). The
``read_verilog`` fallback's syntax error is the plain Verilog reader's, which
cannot read the package's SystemVerilog. The other 26 checks passed, ``drc``
(2,755 s) among them. Least slack in the tables: setup +54.1 ps at SS in
``func`` (``mvo_ready`` to the output port's clock-gate enable), hold +6.1
ps at FF in both modes (``u_row_schedule.place_ctx[0]`` to ``ctx_3[0]``);
output setup at ``mvo_addr[4]`` +209.3 ps at SS. The AXI valid gate (``func``
at SS): ``axi_rst_n`` to ``s_axi_rvalid`` 197.0 ps, slack +718.5 ps; to
``s_axi_bvalid`` 196.8 ps, +718.7 ps. The scan enable in ``shift``: the least
setup slack from ``scan_en`` is at ``u_tile_33/scan_en_in``, +1,706.4 ps at SS.

96 GB of swap were then added on the local disk (two files), and the sign-off
ran again on the same database in a folder of its own, at six jobs, beside the
own checks: ``signoff run signoff/qrd_top.toml -j 6 --record --out
build/signoff/top_rerun`` from 19:13.

The second run ended at 20:55::

    PASS  rtl          7 of 7 items passed, 2050 s
    PASS  mutants      2 of 2 items passed, 4276 s
    PASS  drc          3 of 3 items passed, 6045 s
    SIGNOFF PASS qrd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks
--------------

They started once the first sign-off had ended (its log has no PASS or FAIL
line for ``rtl``, so the make waited for its end), on that run's netlist and
parasitics of the same database, two at a time, beside the second sign-off::

    flat func SS setup: WNS 18.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 215.3 ps
    flat func SS hold: WNS 20.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 48.5 ps
    flat func FF hold: WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 28.1 ps
    flat shift SS setup: WNS 772.0 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 1697.8 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst setup slack 1697.8 ps, longest delay from the pin 1137.9 ps at u_tile_33/row[206]$_DFF_P_/SE
    flat shift SS hold: WNS 20.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 48.5 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst hold slack 30.7 ps, longest delay from the pin 915.5 ps at u_tile_33/row[206]$_DFF_P_/SE
    flat shift FF hold: WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 28.1 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst hold slack 26.8 ps, longest delay from the pin 580.2 ps at u_tile_33/row[206]$_DFF_P_/SE
    PASS: clock tree in mode func at SS, TT and FF; in mode shift at SS, TT and FF
      func SS: clk 80515 registers, insertion 471.9 to 552.7 ps, skew 80.7 ps, worst register clock-pin slew 33.5 ps
               at g_output[0].u_bank.read_done; tile clock pins 266.8 to 274.6 ps, spread 7.8 ps; axi_clk skew 13.4 ps
      func TT: clk 367.7 to 433.8 ps, skew 66.1 ps, worst clock-pin slew 29.3 ps
      func FF: clk 311.7 to 377.9 ps, skew 66.2 ps, worst clock-pin slew 28.8 ps
    PASS: SLVT is 6.6% of 32362 cells, at most 28%
    PASS: every channel crossing is straight and at most 1.5 channel widths long
    FOURSTATE PASS
    PASS: SLVT is 8.4% of 41657 cells, at most 28%      (tile)
    Utilization 57.0% (target 58%); PASS: floorplan and scan targets met
    Tile clock at SS: 189.1 to 226.7 ps over 4681 registers, spread 37.6 ps, at most 38.6 ps; PASS: tile clock spread
    SCAN PASS qrd_tile: 4 chains, 4681 flops on them, every chain flushed 256 shifts
    SCAN PASS qrd_top: 12 chains, 80629 flops on them, every chain flushed 256 shifts

Left open
---------

* The top's sign-off took two runs: the first lost ``rtl`` and ``mutants``
  to memory, the second, with swap, ended SIGNOFF PASS. Main's RTL is not
  released; a release run (``--release``) on a clean checkout is not made.
* The clock stage's call of the rehang (placement parasitics) moved nothing
  on r43, and the header of ``clock_rehang_registers`` does not describe the
  hold and setup guard that ``route_rehang.tcl`` passes; a comment change
  there reruns the top from its clock stage, so it was left.
* Top hold at FF stays thin: +1.7 ps in the ECO's session, +6.1 ps in
  sign-off, +5.2 ps in flat timing.
* The top's sign-off needs more memory than this machine's 47 GB: without
  swap, its ``rtl`` and ``mutants`` reads were killed.
* ``runs/signoff.csv`` is r43's, copied from the run's clone, where the
  tile's and the second top sign-off's ``--record`` wrote it.
