=============================
Scoria-QRD integration notes
=============================

Scoria-QRD goes into the factorization slot beside the core's vector register
file as one hard macro, ``qrd_top``, which holds the 16 tiles of the array
and the control strip with its eight SRAM banks. The register-file ports and
both clocks are on the north edge, toward the register file, and the
AXI4-Lite port is on the west edge. Every port has a register at the pin,
and ``s_axi_bvalid`` and ``s_axi_rvalid`` pass a gate after it that
``axi_rst_n`` closes (see `Port timing`_). What is seen at the ports is
specified in *Scoria-QRD interface*, and these notes give what the core's
integrator needs beyond it.

Each measured figure names the run that gave it. The hand-off is that of
release 1.1, built from its release run r39, which rebuilt both levels from
a clean checkout of commit 08b35c2, repeated the closure run r38 to the
figure and signed both levels off in the signoff command's release mode.
Release 1.1 keeps release 1.0's ports and the tile's outline and pins, and
narrows the channels to 5.472 um, which makes the macro 450.144 x 498.96 um
(*Scoria-QRD specification*, Floorplan). Figures that name r18 (tile) or r23
(top) are release 1.0's and were not measured again for release 1.1.

The tile's hold budget between tiles is given under `Tile views`_.


Outline
=======

The macro is 457.488 um wide and 509.76 um tall. The strip runs along the
north edge, and the 4x4 tile grid lies below it on a pitch of 113.808 um,
with 7.968 um channels between the tiles and between the grid and the strip.
The tiles are placed upright as ``u_tile_<i><j>``, tile row i counted from
the north and column j from the west, and the lower left corner of
``u_tile_ij`` is at (4.992 + 113.808 j, 4.992 + 113.808 (3 - i)) um. The eight
SRAMs stand at the two ends of each column's slice of the strip, on
y = 461.328 um. *Scoria-QRD specification*, Floorplan, derives these sizes
from the tile.

The top routes signals on M2 to M7, its clock tree from M4 up, and its supply
on M8 and M9. The LEF obstructs M1 to M9 over the whole outline (the
hand-off adds the outline to the abstract's own obstructions, which on r19
left a 0.397 um strip along the east edge open), so the core routes nothing
across the slot.


Pins
====

Every signal pin is 0.024 um wide and 0.192 um deep, on a routing track at
the die edge. North pins are on M5 and west pins on M4.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Edge
     - Layer
     - Pins
     - Position (x or y, um)
   * - North
     - M5
     - ``clk``
     - x = 228.732, the middle of the edge
   * - North
     - M5
     - ``iss_*``, ``rst_n``, ``scan_en``, ``scan_mode``
     - x = 219.744 to 228.232, west of ``clk``
   * - North
     - M5
     - ``mvi_valid``, ``mvi_ready``, ``mvi_exp``, ``mvo_valid``,
       ``mvo_ready``, ``mvo_addr``, ``mvo_exp``
     - x = 229.232 to 237.744, east of ``clk``
   * - North
     - M5
     - ``axi_clk``
     - x = 2.412, above the AXI4-Lite block
   * - North
     - M5
     - ``scan_in``, ``scan_out``, ``mvo_data``, ``mvi_data``, by slice
     - see the next table
   * - West
     - M4
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*`` from the north, then ``axi_rst_n``
     - y = 461.224 to 508.76, beside the strip

Each tile column has a slice of the strip above it, and the slice's pins
follow its banks: lane j (bits 64j + 63 to 64j) of ``mvo_data`` lies over
output bank j and the same lane of ``mvi_data`` over input bank j. Each
stretch holds its pins evenly spaced, a lane from its lowest bit at the west
end.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Slice
     - Scan chains 2j, 2j + 1, 8 + j
     - ``mvo_data`` lane j
     - ``mvi_data`` lane j
   * - 0
     - x = 4.0 to 7.0
     - 7.0 to 60.9
     - 60.9 to 114.8
   * - 1
     - 114.8 to 117.8
     - 117.8 to 168.8
     - 168.8 to 219.7
   * - 2
     - 237.7 to 240.7
     - 240.7 to 291.6
     - 291.6 to 342.4
   * - 3
     - 342.4 to 345.4
     - 345.4 to 401.5
     - 401.5 to 457.5

The supply pins are 21 ``VDD`` and 21 ``VSS`` stripes on M9, 1.6 um wide on
a 21.6 um pitch, from y = 0.531 to 509.229 um, as `Supplies and IR drop`_
describes.


Port timing
===========

The budgets below are those of the constraints that sign-off applies. A
budget counts from the clock arrival at one of the slot's own registers,
the reference, and assumes that the core's register at the other end of the
port gets its clock edge at that same moment. The reference is the strip
register whose arrival, midway between early and late, lies nearest the mean
over the strip's registers of that clock. The tiles' flops and the SRAMs are
left out of the mean, because sign-off times them by their views.

An input budget is the time from the reference edge to the input's last
change at the pin. An output budget is the time that the core keeps for
itself, from the pin to its capturing register, before the next reference
edge. With the minimum of 0 ps an input may change from the reference edge
on, and an output changes no earlier than 8 ps (the hold uncertainty) after
it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 38

   * - Ports and mode
     - Input (max)
     - Output (max)
     - Min
     - Assumed outside
   * - ``iss_*``, ``mvi_*``, ``mvo_*`` in ``func``, on ``clk``
     - 407 ps
     - 458 ps
     - 0 ps
     - BUFx4_ASAP7_75t_R driver, 4 fF load
   * - ``s_axi_*`` in ``func``, on ``axi_clk``
     - 1,119 ps
     - 1,119 ps
     - 0 ps
     - BUFx4_ASAP7_75t_R driver, 8 fF load
   * - ``scan_in``, ``scan_out`` in ``func``, chain 8 on ``axi_clk`` and the
       others on ``clk``
     - 407 ps
     - 458 ps
     - 0 ps
     - BUFx4_ASAP7_75t_R driver, 8 fF load
   * - every port in ``shift`` but the clocks and ``scan_mode``,
       ``scan_en`` and the resets included
     - 2,000 ps
     - 2,000 ps
     - 0 ps
     - BUFx4_ASAP7_75t_R driver, 8 fF load

For example, if the reference register of ``clk`` gets its edge 450 ps after
the ``clk`` pin, an ``mvi_data`` bit must be stable at its pin by
450 + 407 = 857 ps after the edge at the pin, and may change again from
450 ps on. The reference register's arrival lies close to the mean of the
``reference`` rows of the insertion-delay table (below). For release 1.1
(r39) that mean is 481.6 ps at SS, 376.2 ps at TT and 322.5 ps at FF for
``clk``, and 496.4, 384.2 and 325.1 ps for ``axi_clk``.

In ``func`` the reset inputs have no budget. Each reaches the first stage of
its synchronizer, its path from the pin is held within one ``clk`` period
(1,017.25 ps) with clock latency ignored, and it has no hold check.
``scan_mode`` is held constant in each mode and is not timed. ``scan_en`` is
held low in ``func`` and timed in ``shift`` like any other input (see
`Scan`_).

``axi_rst_n`` also reaches ``s_axi_bvalid`` and ``s_axi_rvalid`` through one
gate each, which forces both low while it is low. In ``func`` that path is
held within one ``axi_clk`` period less the 1,119 ps output budget, 915.5 ps
from pin to pin, so a master that keeps the output budget sees both valids
low within one ``axi_clk`` period of the fall of ``axi_rst_n`` at the pin. It
has no hold check. In ``shift`` the 2,000 ps budgets of both pins time it,
which leaves 969 ps. In run r43, whose top's sign-off passed every
timing check, the path took 196.8 ps at SS to ``s_axi_bvalid``
and 197.0 ps to ``s_axi_rvalid``, with +718.7 ps and +718.5 ps of slack
against the bound (sign-off, ``func``). The figures below are of release 1.1, whose layout
has no such gate.

Sign-off of r23 meets these budgets. Its worst setup slack is +66.5 ps at
SS, from ``mvo_ready`` to the output port's clock gate, and its worst output
hold slack is +28.1 ps at FF, at ``mvo_data[104]``. Flat timing over the 16
tiles, which counts the budgets from the mean of every ``clk`` register, the
tiles' flops included, passes them too (r23: hold +5.1 ps at FF and setup
+18.0 ps at SS, in both modes).


Clocks and insertion delay
==========================

The core supplies ``clk`` (1.01725 ns, 983.04 MHz) and ``axi_clk``
(2.0345 ns), synchronous and edge-aligned at the pins, so every path between
them is timed. In the ``shift`` mode both run at 5 ns (200 MHz). The top
builds an H-tree from the ``clk`` pin whose leaf buffers, in the channels,
drive the tiles' ``clk`` pins at the middle of their north edges, and each
tile builds its own tree below that pin. ``axi_clk`` drives only the
AXI4-Lite registers in the strip and is balanced to ``clk`` where the two
domains meet.

The specification's limits, at SS, are 595 ps of insertion delay from either
clock pin to any flop, the tiles' flops included, and 100 ps of skew over
the registers of a clock. Insertion delay is the late arrival of the clock
edge at a register's clock pin, with the 5% late derate of the constraints,
and skew is the latest arrival less the earliest.

``scripts/insertion_delay.tcl`` measures it over both final netlists read
flat, with the top's SPEF and a copy of the tile's SPEF for each of the 16
instances, one mode and corner a session. Every figure counts from the clock
pin. The constraints drive each clock pin through a BUFx4
(``BUFx4_ASAP7_75t_R``, with an ideal edge at its input), in place of the
core's clock buffer, which sets the pin's slew. Its load is the wire from
the pin to the first clock buffer and that buffer's input. OpenSTA files both halves of
a net that crosses a tile pin under the top's net, and the top's SPEF, read
again after the constraints' loads, drops the tiles' halves. The script
therefore reads the tiles' SPEF again straight after it, so that the wire
from each leaf buffer through the tile's ``clk`` pin to the tile's first
clock cells is counted (3.5 to 8.3 ps at SS, and the leaf buffer's own delay
rises by 2.0 to 2.4 ps with the load that it then sees), and it fails where
the first cells get the edge with the leaf buffer. ``make handoff`` runs it at
SS, TT and FF in both modes and writes ``insertion_delay.txt`` and
``insertion_delay.csv``, with these rows for each mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Sinks
     - Registers counted
   * - ``clk``
     - registers
     - every flop of the clock, the 16 tiles' and the strip's
   * - ``clk``
     - tiles, strip
     - the same, split into the tiles' flops and the strip's registers
   * - ``clk``
     - srams
     - the eight SRAMs' clock pins
   * - ``clk``, ``axi_clk``
     - reference
     - the strip's registers, midway between early and late arrival, whose
       mean the port budgets count from
   * - ``axi_clk``
     - registers
     - the AXI4-Lite registers

The figures below are those of the hand-off of release 1.1, built from
the final results of its release run (``make handoff HANDOFF_RUN='tile r39,
top r39'``), whose layouts repeat the closure run r38. ``shift`` gives the
same figures as ``func``.

.. list-table:: Insertion delay, release 1.1 (tile and top r39): min / mean / max (ps)
   :header-rows: 1
   :widths: 14 14 12 20 20 20

   * - Clock
     - Sinks
     - Count
     - SS
     - TT
     - FF
   * - ``clk``
     - registers
     - 77,843
     - 477.2 / 501.8 / 553.7
     - 373.0 / 406.5 / 439.5
     - 317.0 / 356.0 / 382.1
   * - ``clk``
     - tiles
     - 72,224
     - 477.2 / 500.7 / 527.4
     - 386.8 / 406.8 / 428.5
     - 338.3 / 356.9 / 376.4
   * - ``clk``
     - strip
     - 5,619
     - 482.0 / 515.8 / 553.7
     - 373.0 / 402.4 / 439.5
     - 317.0 / 344.6 / 382.1
   * - ``clk``
     - srams
     - 8
     - 417.2 / 437.1 / 472.1
     - 328.3 / 343.2 / 371.1
     - 282.4 / 295.0 / 319.1
   * - ``clk``
     - reference
     - 5,619
     - 449.4 / 481.6 / 516.8
     - 348.7 / 376.2 / 410.3
     - 296.7 / 322.5 / 356.9
   * - ``axi_clk``
     - registers
     - 114
     - 521.5 / 526.7 / 534.7
     - 403.4 / 407.2 / 409.3
     - 341.0 / 344.3 / 346.8
   * - ``axi_clk``
     - reference
     - 114
     - 492.0 / 496.4 / 502.8
     - 380.9 / 384.2 / 385.8
     - 322.3 / 325.1 / 327.5

At SS the latest register is 41.3 ps inside the 595 ps limit, and the skew of
``clk`` over its 77,843 registers is 76.5 ps (66.4 ps at TT and 65.1 ps at
FF) against 100 ps. The skew of ``axi_clk`` is 13.2 ps at SS. The SRAMs'
clock pins get the edge 64.7 ps ahead of the registers' mean at SS. They
are not counted in the skew, which is taken over the flops, and sign-off
times the paths into and out of each bank with the bank's own clock
arrival. These SRAM rows rest on the SRAMs' typical view, so they are
estimates. The project's own clock-tree check reads the tiles' halves the
same way, and so does the flat timing check.

The tiles' ``clk`` pins lie within 9.4 ps of each other at SS, 10.2 ps at TT
and 11.4 ps at FF, against the plan's 15 ps (r39).
Inside the tile, from an ideal clock pin, the tree takes 194.5 to 232.3 ps
at SS (mean 209.9 ps), 153.0 to 182.0 ps at TT and 129.7 to 154.3 ps at FF,
as the sessions that wrote r39's views measured it.


Supplies and IR drop
====================

The slot has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS
and 0.77 V at FF). Its pins are the M9 stripes of the top's mesh, 1.6 um wide
on a 21.6 um pitch with ``VDD`` and ``VSS`` alternating. The M8 and M9 mesh
covers the die, and M7 straps carry it down to the tiles' M6 supply pins and
to the strip's M5 and M6 grid, which meets the SRAMs' M4 supply stripes.

The static IR-drop limit of 3% per rail is counted from the slot's M9 pins,
and it is shared out in full between the levels, 2.0% to the top and 1.0% to
each tile, since the drops add. The top leaves none of it to the core. The
core's own grid must deliver the nominal supply at the M9 pins, and its drop
up to them is outside the slot's 3%.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Level
     - Budget
     - Measured (sign-off, static)
     - Run
   * - Top
     - 2.0%
     - 1.84% on ``VDD``, 1.92% on ``VSS``
     - r23
   * - Tile
     - 1.0%
     - 0.40%
     - r18

The top's figures count every SRAM at 4 mW or more, so they are estimates.


Power
=====

Sign-off gives the power on the sustained QR workload of the testbench (one
matrix every 12 cycles) at the 1.01725 ns period.
The slot takes 459.8 mW (r23), and a tile's own sign-off run gives 24.3 mW
(r18).
The SRAMs' share comes from their typical view alone, so the slot's figure
is an estimate.


Resets
======

Both resets are asynchronous, active-low inputs, and both clocks must run
while either is low, because every register resets synchronously. Each goes
through a synchronizer of its own domain, so it asserts and releases on a
clock edge, and no port accepts a transfer while the logic behind it is in
reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception and fall with
``axi_rst_n`` at the pins. *Scoria-QRD interface*, Resets, gives the effects
in full and derives the minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low
     - Alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the core domain. Every batch issued and every beat and result
       in flight is lost. SIGMA and the sticky STATUS bits are kept, and the
       AXI4-Lite port keeps working.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - clears SIGMA and the sticky bits, and a transfer in flight gets no
       response. Batches already issued run to completion with their SIGMA
       copy.

The two resets may overlap and end in either order. In the ``shift`` mode
``scan_mode`` makes each reset input bypass its synchronizer, so that the
tester drives it directly.


Scan
====

In the ``shift`` mode ``scan_mode`` is high, ``scan_en`` is high while the
chains shift, and both clocks run at 5 ns (200 MHz). There are 12 chains, and none mixes the two clocks.
Their ends are all on the north edge (see `Pins`_).

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Chain
     - Clock
     - Flops
     - Path
   * - 0 to 7
     - ``clk``
     - 9,028 each
     - ``scan_in[2j + x]`` runs south through the four tiles of column j
       and back north through them to ``scan_out[2j + x]``
   * - 8
     - ``axi_clk``
     - 114
     - the AXI4-Lite registers
   * - 9 to 11
     - ``clk``
     - 1,873 each
     - the strip's core-domain registers, in three stripes from west to
       east

The slot has 77,957 flops, 4,514 in each tile and 5,733 in the strip (tile
r18, top r23), and the stitching puts every one on a chain. Each tile has
four chains of 1,128 or 1,129 flops, and the loop of chain 2j + x takes the
south and the north chain x of every tile in column j, 2,257 flops a tile.
The strip's 5,619 ``clk`` flops are cut into three chains of 1,873. The
longest chain therefore takes 9,028 shifts, 45.1 us at 200 MHz.

The scan flush of the final netlists passes on the tile's four chains (r18)
and on all 12 chains of the top (r23). Sign-off's ``shift`` mode has +24.7 ps
of hold at SS (r23).

``scan_en`` is timed in ``shift`` like any other input: it may change up to
2 ns after a shift edge, and every scan flop and clock gate must see it
before the next edge. It drives about 5,900 scan-enable pins in the strip and
passes south through the four tiles of each column. The flow bounds these
paths by the shift period. In run r43, whose top's sign-off passed every
timing check, flat timing over all 81,305
scan-enable pins gave +1,697.8 ps of setup at SS and a longest delay of
1,137.9 ps from the ``scan_en`` pin, to a flop of tile (3, 3); hold +30.7
ps at SS and +26.8 ps at FF. On the routed layout of release 1.1 (r39), whose flow did
not time the enable and built the strip's tree as a chain of buffers, the
same check with these constraints gives 2,806 ps and +22.8 ps over its
78,633 pins (sign-off's ``shift`` mode, which reads the tiles by their
views: +42.6 ps at that tile's ``scan_en_in``), each tile passing the
enable on in 124.5 ps.


Hand-off views
==============

``make handoff HANDOFF_RUN='tile r39, top r39'`` builds both levels if
needed and collects their views in ``build/handoff``. Its ``MANIFEST``
names the runs and the commit, lists every file with its checksum, and says
which views rest on the SRAMs' typical view. Nothing of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Files
   * - ``qrd_top``
     - GDS with the 16 tiles and the eight SRAMs (the kit has no layout of
       the SRAMs, so their cells are empty), netlist with the tiles and SRAMs
       as cells, LEF, Liberty at slow, typ and fast, SPEF at each corner, SDC
       of ``func`` (``qrd_top.sdc``) and ``shift`` (``qrd_top_scan.sdc``),
       and both modes as read on the final layout
       (``qrd_top_func_written.sdc``, ``qrd_top_shift_written.sdc``)
   * - ``qrd_tile``
     - LEF with pins and obstructions, GDS, netlist, SPEF at each corner,
       Liberty at slow, typ and fast, SDC of ``func`` and ``shift``, and
       both modes as read on the final layout (``*_written.sdc``)
   * - Both
     - the insertion-delay table (text and CSV), and the sessions' logs in
       ``work/``

The corners slow, typ and fast are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
FF (0.77 V, 0 C). ASAP7 has one set of extraction rules, so each level's SPEF
is the same file at every corner. Each Liberty view is written in a session
with only its own corner loaded, because with several corners loaded the
fast view takes the slow delays and hides hold misses at the top. The views
are written from the ``func`` constraints without driving cells, so no arc
counts the core's clock buffer. The top's Liberty times the tiles through
their own views and leaves out the paths inside them, so flat timing over
the 16 tiles stays the check of the slot as a whole. Every project SDC
sources the sign-off command's ``sdc.tcl``, which sets the port budgets from
the mean clock arrival of the layout that it times; the ``*_written.sdc``
files hold the same constraints as read on the final layouts at SS, with the
reference registers written out, and need no other file.


Tile views
==========

The tile is 105.84 um square and routes signals on M2 to M6, with its
supply pins on M6. Its ``clk`` pin is at the middle of the north edge. Pins
on the north and south edges are on M5 and those on the east and west edges
on M4, and each pin lies at the same coordinate as its partner on the facing
edge of the neighbour, so every tile-to-tile net crosses its channel
straight.

Every tile port but the scan enable and the tied ``diagonal`` connects a
register at the tile's pin to one at a neighbour's pin. The tile's
constraints count each port from the tile's own mean clock arrival. They give
the outside 40% of the period (406.9 ps) for setup, take each input to change
22 ps before the mean edge (an input hold budget of -22 ps), and hold each
output to the mean edge (an output hold budget of 0). *Scoria-QRD
specification*, Clocks, resets and modes, derives this window, which counts
the clock-pin mismatch and the unshared derate once for each path.


Estimates
=========

Both SRAM macros have only a typical view (0.7 V, 25 C, 218 ps from clock to
read data, 50 ps setup and hold), which serves every corner with a 10%
derate. These figures rest on it and are estimates:

* the top's Liberty at every corner,
* the ``srams`` rows of the insertion-delay table,
* every timing figure of the top through the banks,
* the top's IR drop and the slot's power.


Open items
==========

* No sign-off item is open. The release run (r24) passed sign-off at both
  levels in release mode.
* The top's ECO stage swaps threshold flavors by default. Its repair with an
  incremental route inserts hold buffers and opens the net of a pin that the
  router reports without access (DRT-1231), but on its trial (a copy of
  r19) the router left four markers on that net after 64 iterations, so it
  is off.
* The SRAM-based figures listed under `Estimates`_ stay estimates.
