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
set_dont_use $::env(DONT_USE_CELLS)

# Output hold against the tiles' flops
# Sign-off counts the port budgets from the mean clock arrival of the strip's registers,
# flat timing from that of every clk register, of which the tiles hold 14 in 15. The
# strip's tree, with its RVT clock gates, slows more from FF to SS than the H-tree and the
# tiles' trees, so the balance at SS leaves the tiles' mean later than the strip's
# reference at FF, and an output can then meet its hold budget against the strip and
# change before the tiles' mean. The clk outputs' hold budget is raised by that gap here,
# for repair only. The tile's mean latency at FF is the middle of its view's min and max
# clock-tree paths (141.8 ps on the views of tile r18, against a mean of 140.1 ps over its
# 4,514 registers).
source [file join [file dirname [info script]] clock_htree.tcl]
proc eco_view_middle {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path\[^\"\]*values\\(\"\\s*(\[-0-9.eE\]+)" $text -> value]} {
      utl::error FLW 960 "No ${side}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set references {}
set handle [open $::env(RESULTS_DIR)/5_1_grt.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> pin port]} {
    dict lappend references $pin $port
  }
}
close $handle
if {![dict size $references]} {
  utl::error FLW 961 "No clk output hold budget read from 5_1_grt.sdc"
}
set tiles_fast [expr {[clock_mean [get_pins u_tile_*/clk] min] + [eco_view_middle $::env(QRD_TILE_LIB_FAST)]}]
set padded 0
dict for {pin ports} $references {
  set reference [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  set outputs [get_ports -quiet $ports]
  if {[llength $reference] != 1 || [llength $outputs] != [llength $ports]} {
    utl::error FLW 964 "Reference $pin or [llength $ports] outputs not found"
  }
  set gap [expr {$tiles_fast - [get_property $reference arrival_min_rise]}]
  utl::info FLW 962 [format "Tiles' flops %.1f ps, reference %s %.1f ps at FF: gap %.1f ps for %d outputs." \
    $tiles_fast $pin [get_property $reference arrival_min_rise] $gap [llength $ports]]
  if {$gap > 0} {
    set_output_delay [expr {-$gap}] -clock clk -min -add_delay -reference_pin $reference $outputs
    incr padded [llength $ports]
  }
}
utl::info FLW 963 "$padded clk outputs take the tiles' mean as their hold reference."
eco_report "With the outputs' hold against the tiles"

# Trigger and margins of the repair
# The repair runs when hold or setup slack is under its trigger (TOP_ECO_HOLD_TRIGGER,
# TOP_ECO_SETUP_TRIGGER, 0 ps: a miss), and repairs to its margin (TOP_ECO_HOLD_MARGIN 5 ps,
# TOP_ECO_SETUP_MARGIN 0 ps). A database that meets timing is not routed again: the
# threshold swaps below give the last picoseconds of hold without routing. The triggers
# can be raised for a run, so that the repair has work to do on a database that meets
# timing.
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set hold_margin [eco_setting TOP_ECO_HOLD_MARGIN 5]
set setup_margin [eco_setting TOP_ECO_SETUP_MARGIN 0]
set hold_trigger [eco_setting TOP_ECO_HOLD_TRIGGER 0]
set setup_trigger [eco_setting TOP_ECO_SETUP_TRIGGER 0]
set repair [expr {[worst_slack -min] < $hold_trigger || [worst_slack -max] < $setup_trigger}]
if {$repair && $::env(TOP_ECO_REPAIR) eq "0"} {
  if {[worst_slack -min] < 0 || [worst_slack -max] < 0} {
    utl::warn FLW 932 "Timing missed after routing; the ECO's repair is off (TOP_ECO_REPAIR = 0)."
  }
  set repair 0
}

# Cell outline without its threshold flavor, since a swap of flavor keeps outline and pins
proc eco_footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
}

proc eco_placement {inst} {
  return [list [$inst getLocation] [$inst getOrient] [eco_footprint $inst]]
}

proc eco_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route of the opened nets
# On a routed database the router can stop with DRT-1231 at a pin that has no access
# point, on a net that the ECO did not touch (r19: the scan-enable pin of a flop beside
# the new cells, 35 minutes in). The text that detailed_route returns to Tcl holds only
# the message's code, so the router's log lines are captured as they are written
# (utl::teeStringBegin), each pin named in a DRT-1231 line loses its net's wires, and the
# route runs again.
proc eco_access_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_detailed_route {block} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [eco_access_pins $text]
    set opened 0
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::warn FLW 958 "DRT-1231 names $pin, which is no connected pin of the block."
        continue
      }
      eco_destroy_wire [$iterm getNet]
      utl::info FLW 959 "DRT-1231 at $pin: the wires of [[$iterm getNet] getName] are removed."
      incr opened
    }
    if {$opened == 0} {
      error "DRT-1231 without a pin of the block in the router's lines ([llength $pins] named)"
    }
    utl::warn FLW 950 "Detailed route attempt $attempt stopped with DRT-1231; $opened nets opened, route again."
  }
  utl::error FLW 951 "Detailed route stopped with DRT-1231 three times."
}

if {$repair} {
  remove_fillers

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [eco_placement $inst]
  }
  set connected {}
  foreach net [eco_signal_nets $block] {
    dict set connected [$net getName] [eco_connections $net]
  }

  global_route -start_incremental

  # Hold at the extracted parasitics, then setup
  log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  log_cmd repair_timing -setup -setup_margin $setup_margin -verbose

  # Endpoints left under the hold margin
  # repair_timing -hold can leave a few (RSZ-0064). Each gets a buffer in front of its pin
  # when its setup slack can pay for the buffer's delay.
  set mended 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint $endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] != 1} {
      utl::warn FLW 952 "Hold endpoint $endpoint left under the margin: not a cell pin"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_margin + 30} {
      utl::warn FLW 953 [format "Hold endpoint %s left under the margin: setup slack %.1f ps" $endpoint $setup_slack]
      continue
    }
    # insert_buffer appends a number to both names.
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    utl::info FLW 954 "Buffer [get_full_name $buffer] ahead of $endpoint"
    incr mended
  }

  # Legalize with only new and resized cells free
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [eco_placement $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  # A net is opened when its pins changed or one of its cells moved or took another outline.
  set added 0
  set resized 0
  set moved 0
  set moved_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      incr added
      utl::info FLW 956 "Added $name [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $placed $name] 2] ne [eco_footprint $inst]} {
      incr resized
      utl::info FLW 957 "Resized $name to [[$inst getMaster] getName]"
    } elseif {[dict get $placed $name] ne [eco_placement $inst]} {
      incr moved
    } else {
      continue
    }
    dict set moved_cells $name 1
  }
  set opened 0
  foreach net [eco_signal_nets $block] {
    set name [$net getName]
    set changed [expr {![dict exists $connected $name] || [dict get $connected $name] ne [eco_connections $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      eco_destroy_wire $net
      incr opened
    }
  }
  utl::info FLW 931 "ECO: $added cells added ($mended by insert_buffer), $resized resized, $moved moved, $opened nets to route again."
  log_cmd global_route -end_incremental

  eco_detailed_route $block

  # Antennas of the rerouted nets
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    if {![repair_antennas]} {
      break
    }
    eco_detailed_route $block
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 955 "The ECO left unrouted nets."
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # No extraction here: it would drop the new routes' min-area patches from the database
  # that this session writes. Sign-off extracts the result.
  eco_report "After the repair"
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

# Setup misses mended by threshold flavor
# On run r40 one path of the strip missed setup at SS by 5.0 ps after routing, in this
# session, in sign-off and in flat timing alike (u_input_writer.beat_data[97] to
# u_normalizer.or_1[6], through two RVT AND3x1 of 114 and 149 ps). Each endpoint under
# TOP_ECO_SETUP_SWAP_MARGIN (3 ps) at SS has the cells of its worst path tried one flavor
# faster (RVT to LVT, LVT to SLVT), the slowest stage first, which needs no routing. A
# swap is kept if the endpoint's slack rises, the worst setup slack at SS does not fall,
# and the worst hold slack at FF stays at or above the lower of its value before and the
# hold margin; otherwise it is undone. Each endpoint stops at the margin or after 12
# kept swaps.
proc eco_faster_master {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    return ""
  }
  return [expr {$flavor eq "R" ? [eco_flavor_master $master L] : ($flavor eq "L" ? [eco_flavor_master $master SL] : "")}]
}

proc eco_endpoint_path {endpoint} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
  }
  if {[llength $pin] != 1} {
    utl::error FLW 968 "Setup endpoint $endpoint is no pin or port"
  }
  return [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
}

# Cells of a path's data part, the slowest stage first: {delay name}
proc eco_path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && ![catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
      if {$inst ne "NULL" && $inst ne ""} {
        lappend cells [list [expr {$arrival - $previous}] [$inst getName]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

set setup_swap_margin [eco_setting TOP_ECO_SETUP_SWAP_MARGIN 3]
set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_swap_margin] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}
set setup_swaps 0
set setup_left 0
set hold_floor [expr {min([worst_slack -corner fast -min], $hold_margin)}]
foreach endpoint $setup_endpoints {
  set kept 0
  set tried {}
  while {$kept < 12} {
    set path [eco_endpoint_path $endpoint]
    set slack [get_property $path slack]
    if {$slack >= $setup_swap_margin} {
      break
    }
    set setup_before [worst_slack -corner slow -max]
    set gained 0
    foreach cell [eco_path_cells $path] {
      set name [lindex $cell 1]
      if {[dict exists $tried $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set faster [eco_faster_master $master]
      if {$faster eq ""} {
        dict set tried $name 1
        continue
      }
      $inst swapMaster $faster
      set after [get_property [eco_endpoint_path $endpoint] slack]
      if {$after > $slack && [worst_slack -corner slow -max] >= $setup_before
          && [worst_slack -corner fast -min] >= $hold_floor} {
        set swapped($name) 1
        incr kept
        incr setup_swaps
        set gained 1
        utl::info FLW 969 [format "Swap %s %s -> %s (setup at %s: %.1f -> %.1f ps)" $name \
          [$master getName] [$faster getName] $endpoint $slack $after]
        break
      }
      $inst swapMaster $master
      dict set tried $name 1
    }
    if {!$gained} {
      break
    }
  }
  set slack [get_property [eco_endpoint_path $endpoint] slack]
  if {$slack < $setup_swap_margin} {
    incr setup_left
    utl::warn FLW 983 [format "Setup endpoint %s left at %.1f ps, under the %.1f ps margin" $endpoint $slack $setup_swap_margin]
  }
}
utl::info FLW 989 "ECO: $setup_swaps threshold-voltage swaps for setup on [llength $setup_endpoints] endpoints under $setup_swap_margin ps, $setup_left left under it."
incr swaps $setup_swaps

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
