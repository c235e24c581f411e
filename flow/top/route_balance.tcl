# Clock trees balanced again on global routes, ahead of the flow's own global route and repair
# The placement estimate takes every clock wire for M5. Routed, the H-tree's long nets run
# higher and faster (tile pins 303 ps at SS against 374 estimated), and the strip's tree
# slower (633 ps against 612), which left the strip 87 ps behind the tiles.

source [file join [file dirname [info script]] clock_htree.tcl]

clock_trim clk 25.0 $::env(TOP_CLOCK_TRIM) -global_routing
clock_split_leaves clk 60.0 40.0 16 $::env(TOP_CLOCK_TRIM)
clock_balance -global_routing
detailed_placement

# Back to placement parasitics: the flow's repair stops on parasitics from an earlier
# global route (EST-0104) once the flow has routed again.
estimate_parasitics -placement
