==========================================
r01: first synthesis of the tile, D = 8
==========================================

The tile was synthesized by the project flow (ORFS on ASAP7, CORNER = WC, no
adder map, ``-noabc`` with the Booth and carry-save RTL) at INTERLEAVE 8.
The RTL was the first complete draft, before it was committed.

::

    47384 5.74E+03 cells
    Chip area for module '\qrd_tile': 5739.6
    flops 3963, clock gates 30

This is 1.8 times the plan's 26,000 cells and under the locked ceiling of
52,000. Most of the tile is arithmetic: one rotating datapath of eight
20 x 18 products and the diagonal logic of about seven more products and the
table, all present in every tile. The count with the stock adder map would be
lower, since a full adder is then one cell, but the same guide that warns of
slow multipliers at this clock kept us from it.

The interleave depth moves the tile little. A generic count of the later RTL
gave:

.. list-table::
   :header-rows: 1

   * - INTERLEAVE
     - generic cells
     - flops
   * - 6
     - 48,046
     - 4,504
   * - 8
     - 48,385
     - 4,853
   * - 12
     - 49,653
     - 5,551

About 170 cells a context, against 20,000 to remove. So D is set to 6, the
value nearest 26,000 that the range allows, and the tile is left above the
plan rather than cut. The loops close well within 6 cycles (the specification
counts them), and all twelve bench runs pass at 6.

The tile's outline follows from the cell area, not from the plan's 75 um:
5,740 um2 at 58% with the repair and tree still to come gave a square of
105.84 um (a multiple of 2.16 um so that rows, sites and tracks repeat from
tile to tile). The die grows to 457.488 by 509.76 um.
