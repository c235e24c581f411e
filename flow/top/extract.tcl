# Parasitics of the routed top for the ECO, in a session of their own
# Extraction reorders each net's wire and drops the router's min-area patches from it, so
# a database that was extracted is never written: on run r10 that left 21,136 M2 min-area
# violations that sign-off's routing check found.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef
