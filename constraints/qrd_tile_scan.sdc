# Array tile, scan shift mode (ps, fF), read after the functional constraints

source /opt/signoff/sdc.tcl

# Shift clock
# Redefining clk keeps the uncertainty, derates, loads and hold budgets of
# the functional constraints, which apply in shift too.
set shift_period 5000.0
create_clock -name clk -period $shift_period [get_ports clk]

# Shift mode
# Case analysis holds every scan flop and clock gate in shift, as the
# tester does while it loads and unloads the chains.
set_case_analysis 1 [get_ports scan_en_in]

# Port budgets at the shift clock
# The scan ports connect a tile's last scan flop to its neighbour's first,
# and every other port keeps its register at the pin, so the functional
# split of the period applies at 200 MHz as well. The diagonal select keeps
# its functional bound.
set outside [at_mean_arrival clk]
set shift_share [expr {0.4 * $shift_period}]
set_input_delay {*}$outside -max $shift_share [get_ports {scan_in_n* scan_in_s*}]
set_output_delay {*}$outside -max $shift_share [get_ports {scan_out_n* scan_out_s* scan_en_out}]
set_input_delay {*}$outside -max $shift_share [get_ports {row_in_* rot_in_w_* rot_in_e_* res_in_* rst_in}]
set_output_delay {*}$outside -max $shift_share [get_ports {row_out_* rot_out_e_* rot_out_w_* res_out_* rst_out}]
