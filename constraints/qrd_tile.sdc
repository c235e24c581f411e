# Array tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
set period 1017.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# The timing views are written without driving cells, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::tile_abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Neighbour budgets
# Every port but the scan enable connects a register at this tile's pin to a
# register at a neighbour's pin, about 150 ps at SS on either side. The outside share of
# each budget (40% of the period) covers the neighbour's clock-to-output,
# its pin path and the 8 um channel with room to spare, and leaves the
# tile's own side 60% of the period less uncertainty.
# Hold is budgeted once for each path. An output must not change before
# this tile's mean clock edge plus the hold uncertainty, which the port
# register's clock-to-output (about 34 ps at FF through SDFHx1's QN and its
# inverter) gives without padding. An input is taken to change 22 ps before
# the mean edge. The 30 ps between the two cover the mismatch between tile
# clock pins (15 ps) and the derate on the top tree that two neighbours do
# not share (15 ps). The scan enable is the one output without a port
# register: it passes through the tile, so its own wire and buffers must
# span 30 ps (the 22 ps budget plus the 8 ps hold uncertainty), and the
# flow's hold repair pads them. The top times the enable in shift mode
# against the shift period and holds it constant in func mode. In the
# tile's own timing it is the worst output hold of run r18 (+29.5 ps at FF).
set outside [at_mean_arrival clk]
set share [expr {0.4 * $period}]
set launch_early 22
set capture_late 0

# Rows, north in and south out
set_input_delay {*}$outside -max $share [get_ports row_in_*]
set_input_delay {*}$outside -min -$launch_early [get_ports row_in_*]
set_output_delay {*}$outside -max $share [get_ports row_out_*]
set_output_delay {*}$outside -min $capture_late [get_ports row_out_*]

# Rotations, eastbound and westbound
set_input_delay {*}$outside -max $share [get_ports {rot_in_w_* rot_in_e_*}]
set_input_delay {*}$outside -min -$launch_early [get_ports {rot_in_w_* rot_in_e_*}]
set_output_delay {*}$outside -max $share [get_ports {rot_out_e_* rot_out_w_*}]
set_output_delay {*}$outside -min $capture_late [get_ports {rot_out_e_* rot_out_w_*}]

# Results, south in and north out
set_input_delay {*}$outside -max $share [get_ports res_in_*]
set_input_delay {*}$outside -min -$launch_early [get_ports res_in_*]
set_output_delay {*}$outside -max $share [get_ports res_out_*]
set_output_delay {*}$outside -min $capture_late [get_ports res_out_*]

# Reset, registered and passed south
set_input_delay {*}$outside -max $share [get_ports rst_in]
set_input_delay {*}$outside -min -$launch_early [get_ports rst_in]
set_output_delay {*}$outside -max $share [get_ports rst_out]
set_output_delay {*}$outside -min $capture_late [get_ports rst_out]

# Diagonal select
set_input_delay {*}$outside -max $share [get_ports diagonal]
set_input_delay {*}$outside -min -$launch_early [get_ports diagonal]

# The top level ties diagonal high or low on each tile, so it never
# switches: qrd_top ties the 16 tiles' diagonal pins to 1'b1 or 1'b0
# (Scoria-QRD specification, Array and tiles), and the tile's sign-off
# configuration declares it a static crossing, which the crossings check
# holds. Its paths into the datapath muxes keep a bound of two periods in
# place of the neighbour budget, and need no hold check.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports diagonal]
set_false_path -hold -from [get_ports diagonal]

# Scan chains and scan enable
# The enable stays free here, so that the flow repairs hold on the shift
# paths and every scan path is also timed at the core clock.
set_input_delay {*}$outside -max $share [get_ports {scan_in_n* scan_in_s* scan_en_in}]
set_input_delay {*}$outside -min -$launch_early [get_ports {scan_in_n* scan_in_s* scan_en_in}]
set_output_delay {*}$outside -max $share [get_ports {scan_out_n* scan_out_s* scan_en_out}]
set_output_delay {*}$outside -min $capture_late [get_ports {scan_out_n* scan_out_s* scan_en_out}]
