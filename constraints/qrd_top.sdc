# qrd_top, functional mode (times in ps, loads in fF)

# Clocks
# Both clocks come from one source and are edge-aligned, so paths between them are timed.
create_clock -name clk -period 1017.25 -waveform {0 508.625} [get_ports clk]
create_clock -name axi_clk -period 2034.5 -waveform {0 1017.25} [get_ports axi_clk]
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
# Functional mode holds scan enable low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Scan mode is low outside test.
set_case_analysis 0 [get_ports scan_mode]

# The tile views pass scan_en_in to scan_en_out by an arc without a logic function, so the
# constant stops at tile row 0. Every tile's scan enable input is held at the mode's value.
set_case_analysis 0 [get_pins u_tile_*/scan_en_in]

# Port groups
set regfile_inputs [get_ports -filter "direction == input" {iss_* mvi_* mvo_*}]
set regfile_outputs [get_ports -filter "direction == output" {iss_* mvi_* mvo_*}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Scan chain 8 holds the axi_clk flops, every other chain core flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $regfile_outputs
set_load 8 $axi_outputs
set_load 8 $scan_outputs

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Issue and matrix-view ports: the register file abuts the north edge
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 407 $regfile_inputs
set_input_delay {*}$core_reference -min 0 $regfile_inputs
set_output_delay {*}$core_reference -max 458 $regfile_outputs
set_output_delay {*}$core_reference -min 0 $regfile_outputs

# AXI4-Lite: the configuration fabric is far and takes more than half of the AXI period
set axi_reference [at_mean_arrival axi_clk]
set_input_delay {*}$axi_reference -max 1119 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 1119 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Scan ports sit beside the register file and get its budgets, each from the clock of its
# chain. Only the outputs switch in this mode, with the last flop of each chain.
set_input_delay {*}$core_reference -max 407 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 458 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$axi_reference -max 407 [get_ports {scan_in[8]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_reference -max 458 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_reference -min 0 [get_ports {scan_out[8]}]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# rst_n is asynchronous and only reaches the first stage of the core reset synchronizer.
# Bound its wire to one core period, ignoring where the tree puts that stage's clock.
set_max_delay 1017.25 -ignore_clock_latency -from [get_ports rst_n]

# The second synchronizer stage resolves whatever the first samples, so rst_n has no hold.
# That rst_n reaches only the synchronizer's first stage is held by sign-off's crossings
# check; in the bench's reset runs (reset_core, reset_axi, reset_min) qrd_tb_reset_window
# checks that the readies and valids are low over each reset window that the synchronizer
# sets.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous. It reaches the first stage of the AXI reset synchronizer and,
# through one gate each, the s_axi_bvalid and s_axi_rvalid ports. Its path to the first
# stage is bounded like rst_n to one core period, half the AXI period, so that the bound
# holds whichever clock the first stage samples on.
set_max_delay 1017.25 -ignore_clock_latency -from [get_ports axi_rst_n]

# axi_rst_n forces both AXI valids low while it is low. Their path is bounded as if the
# reset changed on an axi_clk edge and the master took the valids at the next one: one AXI
# period less the 1,119 ps output delay leaves 915.5 ps from pin to pin. The bound above
# would leave a negative budget here, because the output delay is taken from it too.
set_max_delay 2034.5 -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# The second AXI synchronizer stage resolves whatever the first samples. As for rst_n, the
# crossings check and the bench's AXI reset window check stand behind it. The valids need no
# hold check either, since the reset may fall at any point of the master's clock cycle.
set_false_path -hold -from [get_ports axi_rst_n]
