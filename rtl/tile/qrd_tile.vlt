`verilator_config

// The flow stitches the scan chains, so the scan inputs stay open in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/qrd_tile.sv" -match "*scan_in_*"

// Package constants are shared with the strip
lint_off -rule UNUSEDPARAM -file "*rtl/qrd_pkg.sv"

// The clock gate wrapper's latch is written with a nonblocking assignment
lint_off -rule COMBDLY -file "*rtl/common/qrd_clock_gate.sv"

// The assertion enable starts low in simulation and has no load in a netlist
lint_off -rule PROCASSINIT -file "*rtl/tile/*.sv" -match "*checking*"

// The last prefix level's group propagate has no load
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/qrd_prefix_adder.sv" -match "*group_propagate*"
