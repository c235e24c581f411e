=============================
Scoria-QRD integration notes
=============================

Scoria-QRD goes into the factorization slot beside the core's vector register
file as one hard macro, ``qrd_top``, with the register-file ports on its north
edge and the AXI4-Lite port on its west edge. These notes cover what the
core's integrator needs beyond *Scoria-QRD interface*.


Views
=====

The Makefile builds the hand-off views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the top with its 16 tile instances and eight SRAM macros
   * - LEF
     - the top's abstract, with pins and obstructions
   * - Liberty
     - the top at the slow and the fast corner, one view each
   * - Netlist
     - the top's final netlist, with the tiles and SRAMs as cells
   * - SPEF
     - the top's parasitics at each corner
   * - SDC
     - the ``func`` and ``shift`` modes
   * - Clock arrivals
     - the measured insertion delay from each clock pin at each corner

Timing that rests on the SRAMs is an estimate. Both macros have only a
typical view (0.7 V, 25 C, 218 ps from clock to read data, 50 ps setup and
hold), which we time with a 10% derate.


Pins and port timing
====================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - North
     - ``clk`` and ``axi_clk`` at the middle, ``rst_n``, ``iss_*`` at the
       centre, ``mvi_*`` and ``mvo_*`` with lane j above tile column j,
       ``scan_*``
   * - West
     - ``s_axi_*``, ``axi_rst_n``

The issue and matrix-view ports meet the abutting register file with an
input budget of 407 ps and an output budget of 458 ps, counted from the mean
clock arrival at the port registers, with a BUFx4 driver and a 4 fF load.
The AXI4-Lite ports allow 1,119 ps each way, because the fabric is far, with
an 8 fF load. Every port has a register at the pin.

The core supplies ``clk`` and ``axi_clk`` edge-aligned at the pins. From
either pin to any flop, tiles included, the insertion delay is at most
595 ps at the slow corner, and the skew over all registers of a clock is
within 100 ps. The core balances the slot against its other slots with the
measured arrivals delivered with the views. In the ``shift`` mode both clocks
run at 5 ns.

The reset inputs may change at any time, with both clocks running, and must
stay low for the minimum lengths in *Scoria-QRD interface*, Resets.


Power
=====

The supply enters on the M8 and M9 mesh over the whole die. The slot's static
IR drop is within 3% per rail, of which 2.0% is spent in the top and 1.0% in
each tile, with every SRAM counted at 4 mW.


Tile abstract
=============

The tile ``qrd_tile`` is hardened once, about 75 um square, and placed 16
times as ``u_tile_<i><j>`` (tile row i from the north, column j from the
west), every copy in the same orientation. Its views are a LEF, a GDS and
Liberty at the slow and the fast corner. Each Liberty view is written in a
session with only its own corner loaded, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
top.

The tile routes on M1 to M6 and has its supply pins on M6. Its ``clk`` pin
is at the middle of the north edge. Pins on the north and south edges are on
M5 and those on the east and west edges on M4, and each pin lies at the same
coordinate as its partner on the facing edge of the neighbour: ``row_out``
under ``row_in``, ``res_in`` under ``res_out``, ``rst_out`` under
``rst_in``, ``rot_out_e`` level with ``rot_in_w``, and ``rot_in_e`` level
with ``rot_out_w``. Every tile-to-tile net then crosses its 8 um channel
straight.

A tile's own constraints take its neighbours to launch 60 ps early and to
capture 60 ps late, as derived in *Scoria-QRD specification*, Clocks,
resets and modes, so each tile pads its own port paths. The top's Liberty
leaves out paths inside the tiles, so sign-off of the slot also needs flat
timing across all 16 tiles.
