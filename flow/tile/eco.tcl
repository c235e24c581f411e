# Timing ECO on the routed tile
# The parasitics extracted from the routed wires are annotated at each corner
# on its own, and the committed constraints are read against the built tree.
# Cells that the repair adds, resizes or moves have their nets unrouted and
# routed again. Without a violation the database passes through unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

proc eco_slacks {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    utl::info FLW 911 [format "%s %s: setup %.2f ps, hold %.2f ps" $label $corner \
      [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  }
}
eco_slacks "Before the ECO,"

set hold_margin [expr {$::env(TILE_ECO_HOLD_MARGIN) * 1e-12}]
set violated 0
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack_scene [sta::find_scene $corner] max] < 0 ||
      [sta::worst_slack_scene [sta::find_scene $corner] min] < $hold_margin} {
    set violated 1
  }
}
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
utl::info FLW 913 "Before the ECO, $slew_violations slew and $capacitance_violations capacitance violations."
if {$slew_violations || $capacitance_violations} {
  set violated 1
}

if {$violated} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -verbose
  detailed_placement

  # Nets of every added, resized or moved cell lose their wires
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 912 "ECO reroutes [dict size $touched] nets."

  # The router's own congestion check counts the routed wires of every
  # other net against the few nets routed here, so congestion is allowed and
  # the detailed router settles it. Without fresh pin access the router
  # stopped on enable pins next to new buffers (DRT-1231); with it, the
  # router reworks the whole tile, which takes as long as the first route.
  pin_access
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

  # Slack after the ECO, on new parasitics; the database is written already
  # because extraction drops the router's patches.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_slacks "After the ECO,"
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(TILE_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
}
