=====================================================
r07 and r09: the tile through routing and sign-off
=====================================================

Both runs start from the netlist of r05's RTL at INTERLEAVE 6 (synthesis
40,353 cells) and take the tile through the clock tree, global and
detailed routing, a timing ECO on the routed database and the GDS. The
thread count is 8 for detailed routing in r09 and 6 in r07.

r07 (scripts of 3a064b2 and later edits)
----------------------------------------

The first tile to reach a GDS. Detailed routing took 45 min 34 s and ended
clean (12,598 violations after the first pass, 0 after the last). A
sign-off run on it (``signoff run signoff/qrd_tile.toml``, no bench,
coverage, mutant, gate simulation or DRC check) gave::

    ERROR rtl          ... ERROR: Cannot add cell `\scan_enable_branch_0' because a signal
                       with the same name was already created
    FAIL  electrical   slew/func/SS: 52 pins over; worst _64699_/B2 0.3479 ns (at most 0.32)
    FAIL  parasitics   SS: 102 of 43081 loaded nets have no or partial parasitics:
                       scan_enable_leaf_6_6, ...
    FAIL  slack        hold/func/FF: -0.013707 ns, scan_en_in to u_rotator.ring[80]$_DFF_P_/SE;
                       44 of 13610 endpoints miss
    figures: setup_slack_ns=0.011354 hold_slack_ns=-0.013707

Diagnosis:

- The scan-enable tree named each buffer the same as its output net. Yosys,
  Icarus and Verilator reject such a netlist, and the SPEF writer dropped the
  nets, so equivalence, the RTL and structure checks, power and IR drop could
  not run, and 102 nets had no parasitics.
- Slew: repair ran against the global route's wire estimate; on extracted
  wires the high-fanout nets came out up to 9% over 320 ps.
- Hold: the scan enable's leaf nets lost about 23 ps of hold at FF from
  the global route's estimate to the extracted wires.

Fixes that went into r09 (commit 76a960c): the tree moved to
``flow/lib/scan_enable.tcl`` with buffers named ``<net>_buffer``; repair aims
20% under the slew and capacitance limits (``SLEW_MARGIN``,
``CAP_MARGIN``) and the ECO also repairs slew; the hold margin went from 10
to 15 ps; ``scan_en_out`` keeps 30 ps of the 60 ps hold window that the
tile below budgets for it.

r09 (commit 76a960c)
--------------------

Placement, tree, global route and the first detailed route::

    4_1_cts   repair_timing: Inserted 4208 hold buffers, WNS 15.002 ps (hold margin 15)
    5_1_grt   Clock clk slack 3.610 ps; 46 hold buffers, 6 slew buffers
    5_2_route 12,762 violations after the first pass, 0 at the end, 35 min 45 s, 15.2 GB
    5_4_eco   Before the ECO, slow: setup 15.63 ps, hold 36.30 ps
              Before the ECO, fast: setup 115.53 ps, hold 4.96 ps
              Before the ECO, 27 slew and 0 capacitance violations.
              ECO reroutes 140 nets.
              After the ECO, slow: setup 13.46 ps ... fast: hold 4.51 ps; 0 violations

The ECO's route redid pin access, which reroutes the whole tile (about as
long as the first route). Views were then written one corner per session
from the final database and its SPEF, without driving cells::

    Clock insertion at slow: mean 210.4 ps, 194.3 to 233.0 ps over 4514 registers.
    Clock insertion at fast: mean 140.7 ps, 130.3 to 155.1 ps over 4514 registers.
    Clock insertion at typ:  mean 165.5 ps, 153.5 to 182.7 ps over 4514 registers.

Sign-off, first complete run (``make signoff-tile SIGNOFF_RECORD=--record``,
every check)::

    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 403 crossings with no [[crossing]] entry:
          diagonal (asynchronous) to u_rotator.e_entry[9] (clk)
    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed (36 of the die's 121 windows)
    PASS  mutants      2 of 2 items passed (survivors 9, 12 and 18)
    figures: cell_area_um2=6215.5 power_mw=24.401 setup_slack_ns=0.013464
             hold_slack_ns=0.00522
    SIGNOFF FAIL qrd_tile (not signed off): 25 passed; failed: crossings

``diagonal`` is a strap that the top ties high or low on each tile, and the
constraints bound it by a maximum delay alone, so the command takes it as
asynchronous. It is now listed as a static crossing with that reason
(``signoff/qrd_tile.toml``); the command prints such an entry as not
verified. The second complete run, on the same database and views::

    PASS  crossings    3 of 3 items passed
          note: listed with a reason, and not verified: static/diagonal
    PASS  slack        30 of 30 items passed
    SIGNOFF PASS qrd_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv`` (written with ``--record``).

Own checks on the final database (``make check-tile-final``)::

    PASS: SLVT is 5.2% of 44297 cells, at most 28%
    Utilization 58.2% (target 58%)
    FAIL: utilization 58.2% is outside 53% to 58%

The utilization is 0.2 points over the target: the 4,208 hold buffers after
the tree (the inter-tile hold window and the scan paths) came after the
outline was fixed at r05's 53.7%. It stands as an open item.

.. image:: pictures/r09_qrd_tile_routed.png
   :width: 400

The routed tile (r09): M1 to M6, the power straps and the pins on all four
edges.

Scan flush of the final netlist (``tests/scan/scan_flush.py tile --netlist
.../6_final.v``, Verilator, ``shift`` mode)::

    scan_in_n[1]   -> scan_out_s[1]    1128 flops, parity true, 364 buffers and inverters, ok
    scan_in_s[1]   -> scan_out_n[1]    1129 flops, parity inverting, 729 buffers and inverters, ok
    SCAN PASS qrd_tile: 4 chains, 4514 flops on them, every chain flushed 256 shifts
