# qrd_top, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester runs both clocks at 200 MHz from one source, edge-aligned.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Mode
# Scan mode is high for the whole test. The scan enable stays free, so that its own paths
# are timed, and with it both inputs of every scan flop at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Port groups
# Scan mode bypasses the reset synchronizers, so the tester drives both resets like any
# other input. Scan chain 8 holds the axi_clk flops, every other chain core flops.
# axi_rst_n also gates s_axi_bvalid and s_axi_rvalid. The budgets below time that path from
# pin to pin within 969 ps (the 5 ns period less both 2,000 ps budgets and the 31 ps
# uncertainty), so it needs no exception.
# scan_en is timed like any core input, up to every scan flop and clock gate of the strip
# and, through the four tiles of each column, of the array.
set core_inputs [get_ports -filter "direction == input" {iss_* mvi_* mvo_* rst_n scan_en}]
set core_outputs [get_ports -filter "direction == output" {iss_* mvi_* mvo_*}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11]}]
set axi_scan_inputs [get_ports {scan_in[8]}]
set axi_scan_outputs [get_ports {scan_out[8]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
# 2000 ps is 40% of the 5 ns shift period, as in the tile.
set_input_delay {*}$core_reference -max 2000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_reference -max 2000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [concat $core_outputs $core_scan_outputs]
set_input_delay {*}$axi_reference -max 2000 [concat $axi_inputs $axi_scan_inputs]
set_input_delay {*}$axi_reference -min 0 [concat $axi_inputs $axi_scan_inputs]
set_output_delay {*}$axi_reference -max 2000 [concat $axi_outputs $axi_scan_outputs]
set_output_delay {*}$axi_reference -min 0 [concat $axi_outputs $axi_scan_outputs]
