# Scan enable tree and clock gate size, ahead of the clock tree

source [file join [file dirname [info script]] ../lib/scan_enable.tcl]

scan_enable_tree scan_en_in $::env(TILE_SCAN_ENABLE_GRID) \
  BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG) BUFx12_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# Clock gates
# The wrapper's gate is the smallest one, and its delay and weak drive
# lengthen every gated branch, which the tree then matches on the others.
set gate [[ord::get_db] findMaster $::env(TILE_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
  }
}

detailed_placement
