# After the tree: port budgets against its mean arrival, then repair

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Scan enable hold
# The margin covers the hold that the enable pins lose from the global
# route's wire estimate to the extracted wires (23 ps at FF on one run).
source [file join [file dirname [info script]] ../lib/scan_enable.tcl]
scan_enable_delay scan_en_in $::env(TILE_SCAN_ENABLE_HOLD_MARGIN) \
  BUFx12_ASAP7_75t_$::env(PRIMARY_VT_TAG) BUFx2_ASAP7_75t_R fast

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
