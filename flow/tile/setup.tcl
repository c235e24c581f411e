# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, close to M1. The tree is
# routed on M4 and above, so M5 is the better estimate.
set_wire_rc -clock -layer M5
