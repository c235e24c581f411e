# qrd_top routing settings

# Clock balance on the global routes before repair
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_balance.tcl
