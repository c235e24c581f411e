# qrd_top placement settings

export PLACE_DENSITY = 0.50
export HOLD_SLACK_MARGIN = 15

# Scan chains are stitched by clock and location once the cells have places.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Cells at the north pins of tile row 0 are placed and fixed before timing repair.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/place_ports.tcl
