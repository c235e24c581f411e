# Parasitics of a routed tile database, in a session of their own
# Extraction drops the detailed router's patches from the database in
# memory, so nothing is written back here.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TILE_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_SPEF)
