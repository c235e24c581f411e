=====================================
r02 and r04: tile placement at D = 8
=====================================

r02 placed the first draft of the tile on the 105.84 um outline. Setup at SS
missed by 6 ps in the diagonal's reciprocal square root:

::

    worst slack max -5.95
    tns max -12.91
    s8_c_offset -> root: 21 logic levels

The tile RTL was then re-pipelined: the carry-save trees became Dadda trees
(``qrd_dadda_tree``) ending in a prefix adder (``qrd_prefix_adder``), and
rounding and saturation were split over two stages (``qrd_round_prepare``
and ``qrd_round_finish``). r04 is the committed tile RTL
(aea3c53) at D = 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - synthesized cells
     - 47,384
     - 41,257
   * - setup WNS / TNS at SS (ps)
     - -5.95 / -12.9
     - +1.55 / 0
   * - hold WNS at FF (ps)
     - -61.7
     - -60.4
   * - placed utilization
     - not recorded
     - 55.1%
   * - SLVT share
     - not recorded
     - 4.1%

In r04 the worst paths were the scan enable fanning out from its 407 ps port
budget to the clock gates' test pins; the worst internal paths had +67 ps
(``flag_valid`` to the rotator's first partial-product stage, 11 levels) and
+70 ps (the rotator's carry-save stages, 21 levels). Hold at FF is the
inter-tile window that the tile constraints budget on purpose, on 312 input
port endpoints, and is repaired after the clock tree. The first synthesis's
logs of r02 were lost in a later rebuild; the figures above were read from
them before.
