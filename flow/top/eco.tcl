# Timing ECO on the routed top: extracted parasitics, repair, and routing of what changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  foreach {corner check} {slow max fast min slow min fast max} {
    utl::info FLW 930 [format "%s: %s %s WNS %.1f ps TNS %.1f ps" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner \
      [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
  }
}

eco_extract 5_4_eco_start
eco_report "Routed"

set block [ord::get_db_block]
set missed [expr {[worst_slack -min] < 0 || [worst_slack -max] < 0}]
# With TOP_ECO_REPAIR = 0 the stage only extracts and reports. On run r10 the
# repair's detailed route did not stay incremental: after 5 hold buffers it
# assigned tracks to every net again and reported 45,475 violations at 10% of
# its first pass, where the first route had 9,952 after the whole pass, so it
# was stopped. Until the route of an ECO is confined to its nets, a miss here
# stands for sign-off to judge.
if {$missed && $::env(TOP_ECO_REPAIR) eq "0"} {
  utl::warn FLW 932 "Timing missed after routing; the ECO's repair is off (TOP_ECO_REPAIR = 0)."
  set missed 0
}
if {$missed} {
  # Cells before the repair, to find what it adds, moves or resizes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental

  # Hold with the extracted parasitics, then setup. The margins are small: the parasitics
  # are the final ones.
  repair_timing -hold -hold_margin 5 -verbose
  repair_timing -setup -setup_margin 0 -verbose

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] location master
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of every new, moved or resized cell are routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 931 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again."
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  eco_extract 5_4_eco_end
  eco_report "After the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
