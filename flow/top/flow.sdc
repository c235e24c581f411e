# qrd_top for the flow: the functional constraints with the scan enable left free
# The enable stays free here, so that repair also sees the shift paths (flop to scan input of
# the next flop) and fixes their hold. Sign-off holds it by case analysis in each mode.

source $::env(TOP_FUNC_SDC)

unset_case_analysis [get_ports scan_en]

set_input_delay {*}[at_mean_arrival clk] -max 407 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# The enable settles many cycles before a capture, and its setup is timed in shift mode at
# sign-off. Timed at the core clock, its 5,900 loads would only draw upsizing here.
set_false_path -setup -from [get_ports scan_en]
