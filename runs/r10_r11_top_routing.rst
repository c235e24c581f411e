==========================================
r10 and r11: the top through routing
==========================================

Both runs take the top from its placed database (r08's placement with the
stitched scan chains, commit 3a064b2 and later flow edits) through the
H-tree, global and detailed routing, the ECO stage and the GDS. The top
was laid out against tile views written earlier in the day from a tile
database before its routing (slow clock insertion 217.1 ps mean); sign-off
reads the views of the routed tile r09 (210.4 ps). The tile's LEF is the
same file in both.

r10 (commit 7c58e53)
--------------------

::

    5_1_grt   setup slow WNS 5.3 ps, hold fast WNS 14.6 ps
              clock SS tile pins 302.0 ps mean, 10.7 ps spread, tile flops 545.9 ps
    5_2_route 9,952 violations after the first pass, 0 at the end,
              1 h 45 min 56 s on 4 threads, 15.0 GB
    5_4_eco   Routed: setup slow WNS 35.7 ps, hold fast WNS -4.1 ps
              ECO: 5 hold buffers, 14 nets to route again, then
              "Completing 10% with 45475 violations" (stopped)

The ECO's detailed route assigned tracks to all 36,143 nets again rather
than to the 14 it had opened, so it would have taken as long as the first
route. It was stopped, and the stage now only reports and makes threshold
swaps (``TOP_ECO_REPAIR = 0``). The final stage then wrote the GDS.

A sign-off run (``signoff run signoff/qrd_top.toml -j 12``) was stopped
during its DRC check, once the failures below were clear::

    FAIL  equiv        fail macros: 1 of 4308 macro inputs differ from the synthesised
                       netlist: g_input[0].u_bank.u_sram.u_macro/clk
    FAIL  gatesim      12 of 24 items passed; every test fails on the final netlist from
                       the first result
    FAIL  slack        hold/func/FF: -0.004091 ns ... to g_input[3].u_bank.u_sram.u_macro/wd_in[57]
                       hold/shift/SS: -0.07883 ns, rst_n to u_core_reset_sync.stages[0]$_DFF_P_/D
    FAIL  electrical   slew/func/SS: 17 pins over; worst _38459_/A2 0.4979 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 68.714 ps (at most 60), u_output_port.mvo_addr[4]$_DFF_P_/CLK
    FAIL  routing      rules/Min_Area/M2: 21136 ..., rules/Corner_Spacing/M3: 1847 ...
    FAIL  lvs          gds/wires: 4 wires, vias or pins of the database are missing from the GDS
    FAIL  structure    2 constant outputs, 15 unread inputs not listed under [[allow]]
    FAIL  crossings    95 crossings with no [[crossing]] entry: u_axi_regs.sigma_exponent[5]
                       (axi_clk) to u_issue_queue.sigma_exponent_copy[5] (clk), ...
    ERROR rtl, mutants read_slang: yosys exited with -9
    PASS  bench, coverage, design, placement, grid, parasitics, corners, constrained,
          exceptions, sdc, macros, size

Causes and the fixes that went into r11 (commit e7cd022):

- The SRAM clock taps were chosen by clock domain alone, and a clock gate's
  output keeps its master's domain, so input bank 0's SRAM was clocked by the
  output port's gated clock. Every result was then wrong. Taps are now traced
  back to the port through buffers and inverters only.
- The flow repairs hold in the functional constraints, where the resets have
  a hold false path. Shift mode times them as plain inputs up to the first
  synchronizer stage. The flow now reads a copy of the functional
  constraints without those false paths and with the shift mode's budget.
- A trim buffer (BUFx4f) took all the loads of its leaf net, 37 clock pins
  over 60 ps at TT. Trims are now BUFx6f.
- Long strip-to-tile nets driven by INVx1 passed repair on the global
  route's estimate. Repair now aims 20% under the slew and capacitance
  limits.
- The routing failures came from the ECO stage: extraction reorders each
  net's wire and drops the router's min-area patches, and the stage wrote
  the extracted database. ``drt::check_drc`` over one window found 0 markers
  on ``5_3_fillcell.odb`` and 10 on ``5_4_eco.odb``. Extraction now runs in a
  session of its own.
- Hold misses at the SRAM write data and the remaining slew misses are fixed
  on the routed database by threshold swaps, which keep each cell's outline
  and pins. On r10's database this gave 12 swaps, hold fast WNS +0.2 ps, and
  left 6 of 17 slew violators.
- ``axi_clk`` and ``clk`` are synchronous and edge-aligned, so
  ``related_clocks`` says so. The unread AXI bits and the constant response
  bits are as the interface defines them and are listed under ``[[allow]]``.
- ``rtl`` and ``mutants`` each read the whole RTL in Yosys (about 32 GB), and
  the two ran at the same time; the out-of-memory killer stopped both.
