# Timing and physical views of the placed tile at one corner
# The views are written without driving cells, and the clock is ideal until
# the tree is built.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
set ::tile_abstract_view 1
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile \
  $::env(TILE_ABSTRACT)/qrd_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT)/qrd_tile.lef
}
