# Clock spread trim on the routed tile
# The tree builder's leaves spread the tile's registers over 39.1 ps at SS on
# run r33, against the 38.6 ps of release 1.0 that the top's skew budget
# counts on. The leaf buffer of the earliest register takes the next slower
# threshold flavor (LVT for SLVT, then RVT), which has the same outline and
# pins and needs no reroute, until the spread is within TILE_CLOCK_SPREAD.
# The spread is read as the views read it, without the driving cells. Several
# leaves can hold the earliest registers within a tenth of a picosecond (on
# run r40, leaves 16 and 14 of the rotator's m2 clock at 184.3 and 184.4 ps),
# and a swap on one of them moves the other's registers by as much, so a swap
# that moves the earliest register to another leaf's net is kept while the
# spread grows by less than a tie of 0.5 ps. A swap that leaves a worse setup
# or hold miss, or no gain and the earliest register on the same net, is
# undone and ends the trim. Each kept swap takes a buffer one flavor slower,
# so the trim ends, and the best spread seen is the one written.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(LAYER_PARASITICS_FILE)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_SPEF)
}

set ::clock_tree_built 1
set ::tile_abstract_view 1
read_sdc $::env(TILE_SDC)

proc spread_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} {
    utl::error FLW 990 "No clock arrival at the tile's registers."
  }
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc spread_extremes {arrivals} {
  set earliest ""
  set latest ""
  dict for {pin time} $arrivals {
    if {$earliest eq "" || $time < [dict get $arrivals $earliest]} {
      set earliest $pin
    }
    if {$latest eq "" || $time > [dict get $arrivals $latest]} {
      set latest $pin
    }
  }
  return [list $earliest [expr {[dict get $arrivals $latest] - [dict get $arrivals $earliest]}]]
}

proc spread_slower_master {master} {
  set name [$master getName]
  set flavors {SL L L R}
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] || ![dict exists $flavors $flavor]} {
    return ""
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_[dict get $flavors $flavor]" other
  set found [[ord::get_db] findMaster $other]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc spread_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [sta::worst_slack_scene [sta::find_scene $corner] max] \
      [sta::worst_slack_scene [sta::find_scene $corner] min]
  }
  return $slacks
}

set target $::env(TILE_CLOCK_SPREAD)
set hold_margin [expr {$::env(TILE_ECO_HOLD_MARGIN) * 1e-12}]
set floors {}
foreach {setup hold} [spread_slacks] {
  lappend floors [expr {min($setup, 0.0)}] [expr {min($hold, $hold_margin)}]
}

lassign [spread_extremes [spread_arrivals]] earliest spread
utl::info FLW 991 [format "Tile registers at SS: %.1f ps spread before the trim, target %.1f ps." $spread $target]
set swaps 0
set tie 0.5
set kept_swaps {}
set best_spread $spread
set best_count 0
while {$spread > $target} {
  set pin [get_pins $earliest]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::info FLW 992 "Trim ends: the clock net of $earliest has no single driver."
    break
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set original [$inst getMaster]
  set slower [spread_slower_master $original]
  if {![string match BUF* [$original getName]] || $slower eq ""} {
    utl::info FLW 993 "Trim ends: [$inst getName] ([$original getName]) has no slower flavor."
    break
  }
  $inst swapMaster $slower
  lassign [spread_extremes [spread_arrivals]] next_earliest next_spread
  set missed 0
  foreach slack [spread_slacks] floor $floors {
    if {$slack < $floor} {
      set missed 1
    }
  }
  set next_net [get_full_name [get_nets -of_objects [get_pins $next_earliest]]]
  set moved [expr {$next_net ne [get_full_name [get_nets -of_objects $pin]]}]
  set kept [expr {!$missed && ($next_spread < $spread || ($moved && $next_spread < $spread + $tie))}]
  if {!$kept} {
    $inst swapMaster $original
    utl::info FLW 994 [format "Trim ends: [$inst getName] as [$slower getName] gave %.1f ps%s." \
      $next_spread [expr {$missed ? " and a timing miss" : ($moved ? "" : ", its registers still the earliest")}]]
    break
  }
  incr swaps
  lappend kept_swaps $inst $original
  if {$next_spread < $best_spread} {
    set best_spread $next_spread
    set best_count $swaps
  }
  utl::info FLW 995 [format "Swap [$inst getName] [$original getName] -> [$slower getName]: spread %.1f -> %.1f ps." \
    $spread $next_spread]
  set earliest $next_earliest
  set spread $next_spread
}
# Undo the swaps after the best spread seen
while {$swaps > $best_count} {
  lassign [lrange $kept_swaps end-1 end] inst original
  set kept_swaps [lrange $kept_swaps 0 end-2]
  $inst swapMaster $original
  incr swaps -1
}
lassign [spread_extremes [spread_arrivals]] earliest spread
utl::info FLW 996 [format "Tile registers at SS: %.1f ps spread after %d swaps." $spread $swaps]
foreach corner $::env(CORNERS) {
  utl::info FLW 998 [format "After the trim, %s: setup %.2f ps, hold %.2f ps" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
}
if {$spread > $target} {
  utl::warn FLW 997 [format "The tile's clock spread stays %.1f ps over its target." [expr {$spread - $target}]]
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
