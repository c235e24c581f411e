# qrd_top for the flow: the functional constraints with the scan enable and scan mode left
# free, and the resets' shift-mode hold
# The enable stays free here, so that repair also sees the shift paths (flop to scan input of
# the next flop) and the enable's own tree into the strip and the tiles, and fixes their hold.
# Sign-off holds it low in func and times it as an input in shift.

source $::env(TOP_FUNC_SDC)

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tile_*/scan_en_in]

set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Sign-off times the enable in shift, against the 5 ns shift period with the tester's 2 ns
# (the budgets above). Timed at the core clock, its 5,900 loads in the strip and its four hops
# down each tile column would only draw upsizing, so the flow bounds it by the shift period.
set_max_delay 5000 -from [get_ports scan_en]

# Scan mode stays free too, with no input delay: held constant, its nets are skipped by
# repair, and on run r11 the inverter that selects the resets' bypass drove 680 ps of slew at
# global route (375 ps after the final extraction). Sign-off holds it constant in each mode,
# so no timing path starts there, and the flow times none either.
unset_case_analysis [get_ports scan_mode]

# Shift mode times both resets as plain inputs from the registers' mean clock arrival (the
# scan constraints) up to the first synchronizer stage, whose clock comes late. The
# functional constraints declare no hold there, so the flow removes that exception and
# gives both resets the shift mode's hold budget. Run r11, which added the budget after
# the tree without removing the exception, missed that check by 84 ps at SS.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports axi_rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
