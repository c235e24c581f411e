# Hold by class of path on the global routes
# The flow's own repair before this took every endpoint to the least margin.

source [file join [file dirname [info script]] ../lib/hold_repair.tcl]

global_route -start_incremental
hold_repair_by_class [dict create scan $::env(TILE_HOLD_MARGIN_SCAN) \
  internal $::env(TILE_HOLD_MARGIN_INTERNAL) port $::env(TILE_HOLD_MARGIN_PORT) \
  other $::env(TILE_HOLD_MARGIN_PORT)]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
