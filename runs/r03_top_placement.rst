======================================
r03: first placement of the top, D = 8
======================================

The top was synthesized with the tile as a hardened macro (the placed
abstract of r02) and the SRAMs as macros, then floorplanned and placed.

::

    qrd_top synthesis: 23915 cells, macros included
    setup slow WNS 13.2 ps TNS 0.0 ps
    hold fast WNS -11.9 ps
    global route estimate: 0 overflow, 5.3% of routing resources

The die is 457.488 by 509.76 um: 16 tiles of 105.84 um on a 113.808 um
pitch, channels of 7.968 um, and the strip above them. The worst setup path
was the row schedule's broadcast to the four column readers (about 470 ps of
buffering across the strip). Every hold miss is on an output bank's
``wd_in`` pins, whose typical-only view asks 50 ps with the 10% derate; the
tree stage adds the hold buffers, and the strip keeps room for them beside
each bank's pin edge.

The top's own logic is 23,891 cells against the plan's 14,000 (locked
ceiling 28,000). A generic count had given 12,913 cells, of which 3,562
were flops; the mapped netlist has 5,987 flops and 134 clock gates. We did not
break the mapped count down by unit. The plan's figure is not reached, and
nothing was cut to reach it.
