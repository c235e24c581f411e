# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis
# (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, close to M1. The tree is routed on M4
# and above, so M5 is the better estimate.
set_wire_rc -clock -layer M5
