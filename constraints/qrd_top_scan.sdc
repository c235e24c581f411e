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
# Shift mode holds scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Scan mode is high for the whole test.
set_case_analysis 1 [get_ports scan_mode]

# The tile views pass scan_en_in to scan_en_out by an arc without a logic function, so the
# constant stops at tile row 0. Every tile's scan enable input is held at the mode's value.
set_case_analysis 1 [get_pins u_tile_*/scan_en_in]

# Port groups
# Scan mode bypasses the reset synchronizers, so the tester drives both resets like any
# other input.
set core_inputs [get_ports -filter "direction == input" {iss_* mvi_* mvo_* scan_in* rst_n}]
set core_outputs [get_ports -filter "direction == output" {iss_* mvi_* mvo_* scan_out*}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$axi_reference -max 2000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 2000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# A chain holds flops of one clock, and the stitching decides which strip chain takes the
# AXI flops, so every scan port is also timed against axi_clk.
set_input_delay {*}$axi_reference -max 2000 -add_delay $scan_inputs
set_input_delay {*}$axi_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$axi_reference -max 2000 -add_delay $scan_outputs
set_output_delay {*}$axi_reference -min 0 -add_delay $scan_outputs
