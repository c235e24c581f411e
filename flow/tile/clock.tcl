# After the tree: port budgets against its mean arrival, then repair

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Scan chains again, by clock leaf
source [file join [file dirname [info script]] ../lib/scan_order.tcl]
scan_restitch_by_clock 4 $::env(TILE_SCAN_GROUP_ROWS)
estimate_parasitics -placement

# Scan enable hold
# The margin covers the hold that the enable pins lose from the global
# route's wire estimate to the extracted wires (23 ps at FF on run r07).
source [file join [file dirname [info script]] ../lib/scan_enable.tcl]
scan_enable_delay scan_en_in $::env(TILE_SCAN_ENABLE_HOLD_MARGIN) \
  BUFx12_ASAP7_75t_$::env(PRIMARY_VT_TAG) BUFx2_ASAP7_75t_R fast

# Setup, then hold by class of path
source [file join [file dirname [info script]] ../lib/hold_repair.tcl]
repair_timing_helper -setup
hold_repair_by_class [dict create scan $::env(TILE_HOLD_MARGIN_SCAN) \
  internal $::env(TILE_HOLD_MARGIN_INTERNAL) port $::env(TILE_HOLD_MARGIN_PORT) \
  other $::env(TILE_HOLD_MARGIN_PORT)]
detailed_placement
global_connect
estimate_parasitics -placement
