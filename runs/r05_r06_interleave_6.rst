==========================================
r05 and r06: both levels placed at D = 6
==========================================

Commit 997dae1 set INTERLEAVE to 6 (see r01). ``make tile-place
tile-abstract top-place`` rebuilt both levels from synthesis in 16.6 minutes
on 8 threads.

Tile (r05)
----------

::

    40493 5.46E+03 cells
    wns max -1.49   tns max -5.26    (SS, func)
    worst slack min -60.32           (FF, ideal clocks)
    Utilization 53.7% (target 58%)
    PASS: SLVT is 6.7% of 39153 cells, at most 28%
    Chain scan_in_n[0] to scan_out_s[0]: 1128 flops   (four chains, 4,514 scan flops)
    PASS: floorplan and scan targets met
    PASS: no constraint matching nothing, unconstrained endpoint or unconnected supply

The only setup misses are ``scan_en_in`` to the test pins of the clock gates,
a port path with a 407 ps budget outside. That is within the 51 ps aim and
goes to the tree stage, where the enable's fan-out is buffered. The
placed utilization is 53.7% on the 105.84 um outline; the tree and the
inter-tile hold buffers (about 800 on a stand-in of this tile) bring it
towards the 58% target, so the outline is kept. Hold misses are the budgeted
inter-tile window.

.. image:: pictures/r05_qrd_tile_placed.png
   :width: 400

Top (r06)
---------

::

    qrd report: 25140 standard cells without taps, 24 macros
    qrd report: setup slow WNS 124.9 ps TNS 0.0 ps
    qrd report: hold fast WNS -11.9 ps TNS -1030.7 ps
    qrd report: setup fast WNS 367.7 ps
    check_top_floorplan: PASS (3466 checks)
    PASS: SLVT is 4.0% of 25140 cells, at most 28%

Synthesis gave 24,025 cells with the 24 macros, 24,001 of the top's own. The
worst setup paths are still the row schedule's shift to the readers at the
far ends of the strip, now with 125 ps to spare. The hold misses are the
output banks' data pins, as in r03. Setup inside the tiles is not in these
figures, since the top times the tile by its abstract.

.. image:: pictures/r06_qrd_top_placed.png
   :width: 400

Not run: clock trees, hold repair, global and detailed routing, power and IR
drop, and a full ``signoff run``. The tile has no typical-corner view yet,
which the top's full sign-off run needs.
