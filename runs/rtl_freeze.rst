==========
RTL freeze
==========

The RTL is frozen at its state in commit 0dba567 (``rtl/``, unchanged
since). The routed runs r09 (tile) and r10 and r11 (top) called for no RTL
change: every failure they showed came from the flow or the sign-off
configuration, and was fixed there.

Outlines at the freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Notes
   * - ``qrd_tile``
     - 105.84 x 105.84 um
     - core 103.68 um square, M1 to M6, pins on all four edges
   * - ``qrd_top``
     - 457.488 x 509.76 um
     - 4x4 tiles on a 113.808 um pitch (channels 7.968 um), the strip
       with its eight SRAM banks along the north edge, signals M1 to M7,
       supply mesh on M8 and M9

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in the run record that
follows it.
