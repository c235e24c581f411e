# Timing and physical views of the tile at one corner
# The constraints are read without driving cells, which write_timing_model
# would count into every arc. Each view is written under a temporary name
# and renamed into place, so the top never reads a half-written file.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

# The tree exists from the clock tree stage on
set has_tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set ::clock_tree_built $has_tree
set ::tile_abstract_view 1
read_sdc $::env(TILE_SDC)

set corner $::env(CORNERS)
set folder $::env(TILE_ABSTRACT)
proc publish {folder name} {
  file rename -force [file join $folder .$name.part] [file join $folder $name]
  utl::info FLW 921 "Wrote [file join $folder $name]."
}

write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile \
  [file join $folder .qrd_tile_$corner.lib.part]
publish $folder qrd_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder .qrd_tile.lef.part]
  publish $folder qrd_tile.lef
}

lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means]} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  utl::info FLW 922 [format "Clock insertion at %s: mean %.1f ps, %.1f to %.1f ps over %d registers." \
    $corner [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $times]]
}
