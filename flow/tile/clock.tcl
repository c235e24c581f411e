# After the tree: port budgets against its mean arrival, then repair

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
