==============================================================
r42: the top of the QR rotation, AXI valid and scan-enable fixes
==============================================================

r41 (``runs/r40_r41_closure.rst``) built both levels of 5ee630b from a
clean clone, signed off the tile and was stopped in the top's detailed
routing, with 115 violations left after four iterations. r42 went on from
r41's clone and build: the flow changes below were committed to main and
pulled into that clone, and the stage stamps reran only what they touch.
The tile and the top up to its clock tree are r41's, since their inputs
did not change; the top was built again from global route on.

Why r41's routing did not converge
----------------------------------

r41's last iteration left 105 of its 115 markers as rectangle-only
violations on M4 and M5 (57 and 48; the rest 8 metal spacing and 2 rechecks).
Every routing layer of the kit is rectangle-only and right-way on grid. r41
had given the strip's 32 long branch clock nets the H-tree's rule, three times
the minimum width on M4 to M7 (3dcf46f), and their global routes ran mostly
on M4 and M5.

To find whose markers they were, the detailed router ran on a copy of r41's
global-route database with every net removed except the 326 that carry a
non-default rule: the H-tree's 9 nets, the 32 branch nets and the tree
builder's spacing-rule nets, 14 threads, seven iterations. Its first
iteration left 961 markers, 386 and 130 of them rectangle-only on M4 and M5;
after seven, 12 remained, all rectangle-only, all on four of the branch nets
(``clknet_leaf_32_clk``, ``delaynet_30_clk``,
``clknet_1_1_1_u_output_port.port_clk`` and ``clknet_2_1__leaf_clk``), and
each at the output pin of the net's BUFx16f driver, where a wide M4 or M5
wire meets the pin's narrow stack. The H-tree's nets, whose ends are BUFx24
pins, and the spacing-rule nets routed clean.

Changes
-------

* ``flow/top/route_balance.tcl`` (40a208e): the branch nets take a rule of
  their own, ``clk_branch_rule``: three times the minimum width on M6 and M7
  only, and twice the spacing on M4 to M7. It keeps the branch nets' M4 and
  M5 wires at the minimum width, so the H-tree's resistance gain on those
  layers is gone.
* ``flow/top/report.tcl`` (1bb6ae1): the flow report's port-window line
  leaves out the scan ports, as sign-off's func mode does: 633 registers on
  r42's global routes, where the old line counted 5,619.
* ``flow/top/eco_ports.tcl`` and ``eco.tcl`` (cbe6e1b): the ECO moves a port
  register that its own leaf's wire leaves late to a nearer leaf of its
  clock, and routes the two changed clock nets again.

The global route of r42 (the flow's report, global-route parasitics)::

    5_1_grt   32 long branch nets of the strip's trees on clk_branch_rule; 1,568 hold buffers (788 endpoints under the margin)
              setup slow +40.4 ps, hold fast +14.7 ps, hold slow +39.4 ps
              clock SS: tile pins 273.6 ps mean, 8.8 ps spread; clk flops 534.5 ps mean, 107.1 ps spread
              clock FF: tile pins 172.0 ps mean, 7.7 ps spread; clk flops 312.7 ps mean, 87.4 ps spread
              port registers (633) -26.5 to +73.1 ps at SS, -15.7 to +60.8 ps at FF from the clk registers' mean

Without the wide M4 and M5 the port window came back to r40's figures (r41
with them: up to +50.0 and +41.1 ps). The four latest registers,
``u_output_port.mvo_addr[1]`` to ``[4]``, hung on the leaf buffer
``clkbuf_leaf_16_u_output_port.port_clk`` 21 um east of them and were
clocked 28 ps after that leaf's other registers; the leaf ``clk_clone24`` of
the same clock stood 9.5 to 13.2 um from them with its registers at +40.3
and +34.1 ps. This is the cause of r40's ``clocks`` miss too (there
``mvo_addr[7]``, ``[8]`` and ``[2]``, 54.5 ps at FF). The ECO step was tried
on a copy of r42's global-route database, without routing: it moved those
four registers to ``clk_clone24`` and no other, and their setup and hold
slacks stayed above +34 ps.

Detailed routing and the ECO
----------------------------

r42's detailed routing (14 threads) ran from 01:55 to 03:30, 95 min, and
ended clean: its iterations left 10,100, 1,172, 623, 30, 5, 5, 1, 1 and 0
markers. The 30 of the fourth iteration held 15 rectangle-only markers on
M4 (r41 at that point: 115, 105 of them rectangle-only on M4 and M5).

The ECO's timing on the extracted parasitics of the routed top::

    Routed: setup slow WNS 72.1 ps, hold fast WNS 2.2 ps, hold slow WNS 15.9 ps, setup fast WNS 300.7 ps
    633 port registers of 5619 clk registers: -25.2 to +56.1 ps from their mean (505.6 ps) at SS,
        -14.5 to +48.2 ps (294.5 ps) at FF

So the port window missed at SS in the ECO's own estimate (+56.1 ps,
``mvo_addr[1]`` to ``[4]``). The first ECO, at cbe6e1b with the
port-register move at 40 ps, moved those four to ``clk_clone24`` (+29.9 and
+26.9 ps) and routed the two changed clock nets again. That route did not
stay local: it assigned tracks to the whole design, its first iteration
(about 25 min) left 734 markers and its second (about 20 min) 721, and it
then stopped with DRT-1231 at ``u_sequencer.group_sigma_exponent[4]/D``, a
pin of a net the ECO had not touched, removed that net's wires and began
again from its first iteration. At 04:28 there was no time left for it, so
it was stopped, and the move was turned off by default (c2c97af). The ECO
stage then ran again on the same routed database without it.

The ECO stage without the move (c2c97af) swapped eight H-tree leaf buffers'
flavor (tile clock pins 8.0 ps apart at SS), one flop to SLVT for slew and
one to RVT for hold, and found no setup endpoint under 3 ps. After it, on the
extracted parasitics: setup +72.1 ps at SS, hold +2.2 ps at FF and +21.1 ps
at SS. The final stage's report (``6_final.spef``) gave the port registers
-25.2 to +56.1 ps at SS and -14.5 to +48.2 ps at FF from the ``clk``
registers' mean, the latest ``mvo_addr[4]``.

Sign-off of the top
-------------------

``make signoff-top-checks SIGNOFF_JOBS=10 SIGNOFF_CHECKS_JOBS=2
SIGNOFF_RECORD=--record`` from 04:37, on the final database of c2c97af
(r41's tile). That make found every stage's stamp as the ECO and final
stages of c2c97af had written it, and rebuilt nothing.

``clocks`` failed, on the four registers that the ECO's move was for::

    FAIL  clocks       11 of 16 items passed, 714 s
        fail port_skew/func/SS/clk: 0.050906 ns (at most 0.050863), u_output_port.mvo_addr[4]$_DFF_P_/CLK at 0.5227, mean 0.4718; 2 of 637 port registers over
        fail slew/func/TT: 75.78 ps (at most 60), u_output_port.mvo_addr[4]$_DFF_P_/CLK; 4 of 5733 pins over
        fail port_skew/func/TT/clk: 0.052689 ns (at most 0.050863), u_output_port.mvo_addr[4]$_DFF_P_/CLK at 0.4215, mean 0.3688; 4 of 637 port registers over
        fail port_skew/func/FF/clk: 0.053282 ns (at most 0.050863), u_output_port.mvo_addr[4]$_DFF_P_/CLK at 0.3697, mean 0.3164; 4 of 637 port registers over
        fail slew/shift/TT: 75.78 ps (at most 60), u_output_port.mvo_addr[4]$_DFF_P_/CLK; 4 of 5733 pins over

The same four clock pins, ``mvo_addr[1]`` to ``[4]`` on the 21 um wire from
``clkbuf_leaf_16``, are over the port window at every corner (by 0.04 ps
at SS, 1.8 ps at TT and 2.4 ps at FF) and over the clock-pin slew limit at
TT (75.8 ps of 60). Every other check passed (27 in all, ``drc`` included), among them ``mutants``, ``slack`` (36 of 36; the least slack in its
tables: setup +55.6 ps at SS in ``func``, at the output port's clock-gate
enable, hold +7.2 ps at FF in both modes), ``exceptions``, ``constrained``,
``sdc``, ``crossings``, ``bench`` (16 of 16), ``gatesim``, ``routing``,
``power``, ``macros``, ``coverage``, ``ir``, ``lvs`` and ``rtl``.

The AXI valid gate (sign-off, ``func`` at SS): ``axi_rst_n`` to
``s_axi_bvalid`` 196.7 ps, slack +718.8 ps; to ``s_axi_rvalid`` 196.9 ps,
+718.6 ps. The scan enable in ``shift``: the least setup slack from
``scan_en`` is at ``u_tile_33/scan_en_in``, +1,706.8 ps at SS.

The routed top of r42 (``6_final.def``, M1 and M5 to M7, drawn by
``flow/lib/layout_picture.py`` as ``make top-picture-final`` does):

.. image:: pictures/r42_qrd_top_routed.png
   :width: 360
   :alt: qrd_top of r42 routed: the strip along the north edge over the 4x4 tile grid

The own checks
--------------

They started at the sign-off's ``rtl`` check (05:04), two at a time. Those
that had ended when this record was written (06:07)::

    flat func SS setup: WNS 18.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 216.0 ps
    flat func SS hold: WNS 21.1 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 47.9 ps
    flat func FF hold: WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 27.5 ps
    flat shift SS setup: WNS 772.1 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 1698.0 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst setup slack 1698.0 ps, longest delay from the pin 1138.1 ps at u_tile_33/row[206]$_DFF_P_/SE
    flat shift SS hold: WNS 21.1 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 47.9 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst hold slack 31.4 ps, longest delay from the pin 915.6 ps at u_tile_33/row[206]$_DFF_P_/SE
    flat shift FF hold: WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints, worst across tiles 27.5 ps
    scan enable: 81305 of 81305 SE pins timed from scan_en, worst hold slack 26.1 ps, longest delay from the pin 580.3 ps at u_tile_33/row[206]$_DFF_P_/SE
    PASS: SLVT is 6.6% of 32362 cells, at most 28%
    PASS: every channel crossing is straight and at most 1.5 channel widths long
    FOURSTATE PASS
    SCAN PASS qrd_tile: 4 chains, 4681 flops on them, every chain flushed 256 shifts

The sign-off ended at 06:12::

    PASS  drc          3 of 3 items passed, 5618 s
    SIGNOFF FAIL qrd_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clock-tree check had written its ``func`` SS and TT summaries (SS:
``clk`` 80,515 registers, insertion 472.0 to 561.7 ps, skew 89.7 ps, the
latest ``mvo_addr[4]``, whose clock pin has the worst slew, 78.4 ps; tiles'
registers' mean 498.4 ps, the strip's 505.6 ps; ``axi_clk`` skew 13.5 ps)
but had not ended, nor had the top's scan flush, when the session's time
ran out; their verdicts are not recorded.

Left open
---------

* The top's sign-off: ``clocks`` at ``mvo_addr[1]`` to ``[4]``, by 0.04 to
  2.4 ps of port window and 15.8 ps of clock-pin slew at TT. The move that
  the ECO made on the extracted timing (to ``clk_clone24``, 26 ps earlier)
  belongs before global route (``route_balance.tcl``), where no routed wire
  must be reopened; it was not tried for lack of time.
* The ECO's route of changed nets on the routed top: with two clock nets
  opened it assigned tracks to the whole design and did not converge in two
  iterations (734 and 721 markers). The ECO's repair with routing stays off
  by default, and so does the port-register move.
* The tile's constraints still say in a comment (Neighbour budgets) that the
  top holds the scan enable constant in both timed modes; left for the next
  change that rebuilds the tile.
* The top's hold at FF is +2.2 ps in the ECO's session and +7.2 ps in
  sign-off; the margins by class, the top's clock-pin slew at TT and its
  sign-off's memory stay as listed after release 1.1.
