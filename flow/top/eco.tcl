# Timing ECO on the routed top: extracted parasitics, repair, and routing of what changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc eco_report {label} {
  foreach {corner check} {slow max fast min slow min fast max} {
    utl::info FLW 930 [format "%s: %s %s WNS %.1f ps TNS %.1f ps" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner \
      [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
  }
}

# The routed wires' parasitics come from flow/top/extract.tcl, run before this session.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
}
eco_report "Routed"

set block [ord::get_db_block]
set missed [expr {[worst_slack -min] < 0 || [worst_slack -max] < 0}]
# With TOP_ECO_REPAIR = 0 the stage only reports and swaps threshold flavors. On run r10 the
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

  # No extraction here: it would drop the new routes' min-area patches from the database
  # that this session writes. Sign-off extracts the result.
}

# Threshold-voltage swaps on the routed database
# A cell of another threshold flavor has the same outline and pins, so a swap needs no
# routing, only a new GDS. The drivers of nets whose pins exceed the slew limit at the slow
# corner go to SLVT. The launching flops of hold paths under 5 ps of slack at the fast corner
# go to RVT, and each such swap is undone if it leaves a setup miss. The margin covers the
# difference between this session, which times the tiles by their views, and flat timing,
# which on run r11 read 1.8 ps less hold slack at an output-bank register. Every swap is
# listed in the log.

proc eco_flavor_master {master flavor} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavor" other] || $other eq $name} {
    return ""
  }
  set found [[ord::get_db] findMaster $other]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc eco_swap {inst flavor reason} {
  set master [$inst getMaster]
  set other [eco_flavor_master $master $flavor]
  if {$other eq ""} {
    return 0
  }
  $inst swapMaster $other
  utl::info FLW 933 "Swap [$inst getName] [$master getName] -> [$other getName] ($reason)"
  return 1
}

# Pins over the slew limit at a corner, as report_check_types lists them
proc eco_slew_violators {corner} {
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 934 "Unread slew report line: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::warn FLW 935 "[llength $pins] slew violators read at $corner, [sta::max_slew_violation_count] counted over all corners"
  }
  return $pins
}

# Tile clock pins balanced by the leaf buffers' threshold flavor
# Each of the 16 H-tree leaf buffers drives one tile's clk pin over a few microns. Routed, the
# pins' arrivals spread by 20.1 ps at SS on run r11 (plan: 15 ps), the tiles of row 0 the
# latest. A leaf buffer of a slower flavor (LVT or RVT for SLVT) has the same outline and
# pins and delays its tile by a few picoseconds. Each tile that is earlier than the latest by
# more than 3 ps takes the flavor that brings it closest to the latest without passing it by
# more than 1 ps. A swap is undone if it leaves a setup miss at SS or a hold miss at FF that
# was not there before.
proc eco_tile_arrivals {} {
  set arrivals {}
  foreach pin [get_pins u_tile_*/clk] {
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc eco_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set arrivals [eco_tile_arrivals]
set setup_floor [expr {min(0.0, [worst_slack -corner slow -max])}]
set hold_floor [expr {min(0.0, [worst_slack -corner fast -min])}]
utl::info FLW 942 [format "Tile clock pins at SS: %.1f ps spread before balancing." [eco_spread $arrivals]]
set balanced 0
foreach tile [lsort [dict keys $arrivals]] {
  set latest [tcl::mathfunc::max {*}[dict values [eco_tile_arrivals]]]
  set arrival [dict get [eco_tile_arrivals] $tile]
  set gap [expr {$latest - $arrival}]
  if {$gap <= 3.0} {
    continue
  }
  if {![regexp {^u_tile_([0-3][0-3])$} $tile -> position]} {
    utl::error FLW 943 "Tile $tile is not named u_tile_<row><column>"
  }
  set leaf [$block findInst clk_htree_leaf$position]
  if {$leaf eq "NULL"} {
    utl::error FLW 944 "No leaf buffer clk_htree_leaf$position"
  }
  set original [$leaf getMaster]
  set best $original
  set best_gap $gap
  foreach flavor {L R} {
    set other [eco_flavor_master $original $flavor]
    if {$other eq ""} {
      continue
    }
    $leaf swapMaster $other
    set left [expr {$latest - [dict get [eco_tile_arrivals] $tile]}]
    if {$left >= -1.0 && abs($left) < abs($best_gap)} {
      set best $other
      set best_gap $left
    }
    $leaf swapMaster $original
  }
  if {$best eq $original} {
    continue
  }
  $leaf swapMaster $best
  if {[worst_slack -corner slow -max] < $setup_floor || [worst_slack -corner fast -min] < $hold_floor} {
    $leaf swapMaster $original
    utl::info FLW 945 "Leaf of $tile kept as [$original getName]: [$best getName] left a timing miss"
    continue
  }
  incr balanced
  utl::info FLW 946 [format "Swap [$leaf getName] [$original getName] -> [$best getName]: %s %.1f ps behind the latest tile, now %.1f ps" \
    $tile $gap $best_gap]
}
utl::info FLW 947 [format "Tile clock pins at SS: %.1f ps spread after %d leaf swaps." [eco_spread [eco_tile_arrivals]] $balanced]

set swaps 0
foreach pin_name [eco_slew_violators slow] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    utl::error FLW 939 "Slew violator $pin_name is not one pin"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && ![info exists swapped([$inst getName])]} {
      set swapped([$inst getName]) 1
      incr swaps [eco_swap $inst SL "drives $pin_name over the slew limit"]
    }
  }
}

# The paths are read before any swap: a swap rebuilds the timing graph under them.
set launches {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -slack_max 5] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  if {$inst ne "NULL"} {
    lappend launches [list [$inst getName] [get_full_name [get_property $path endpoint]]]
  }
}
foreach launch $launches {
  lassign $launch inst_name endpoint
  if {[info exists swapped($inst_name)]} {
    continue
  }
  set swapped($inst_name) 1
  set inst [$block findInst $inst_name]
  set before [$inst getMaster]
  if {[eco_swap $inst R "launches a hold path under 5 ps at $endpoint"]} {
    incr swaps
    if {[worst_slack -corner slow -max] < 0} {
      $inst swapMaster $before
      incr swaps -1
      utl::info FLW 936 "Swap of $inst_name undone: it left a setup miss"
    }
  }
}
utl::info FLW 937 "ECO: $swaps threshold-voltage swaps, [sta::max_slew_violation_count] slew violations left"
eco_report "After the swaps"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
