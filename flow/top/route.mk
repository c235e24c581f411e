# qrd_top routing settings

# Clock balance on the global routes before repair
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_balance.tcl
# Registers that their own leaf's wire leaves late, on the flow's global routes
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_rehang.tcl

# Repair after global route aims 20% under the slew and capacitance limits. On run r10 the
# extracted wires left 17 pins over 320 ps at SS (up to 498 ps on a long net driven by
# INVx1) that the global route's estimate had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
