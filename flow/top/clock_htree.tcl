# H-tree, delay taps, trims, splits and leaf moves of the top's clock trees

source [file join [file dirname [info script]] floorplan.tcl]

# A clock buffer centred on a point, driving a net of its own
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  set width [ord::dbu_to_microns [$master getWidth]]
  set left [expr {0.054 * round(($x - $width / 2) / 0.054)}]
  set bottom [expr {0.27 * round($y / 0.27)}]
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Loads of a net, less the listed ones
proc clock_loads {net {skip {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ni $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_move_loads {from to keep} {
  foreach iterm [clock_loads $from $keep] {
    $iterm disconnect
    $iterm connect $to
  }
}

# Latency inside the tile, from its clock pin to its flops
# The tile's Liberty view gives it as the clock pin's max_clock_tree_path (late, SS) and
# min_clock_tree_path (early, FF). A value in TOP_TILE_INSERTION_PS takes the place of the
# late figure, for a view written before the tile had a tree.
proc clock_tile_insertion {{side max}} {
  if {$side eq "max" && [info exists ::env(TOP_TILE_INSERTION_PS)] && $::env(TOP_TILE_INSERTION_PS) ne ""} {
    return $::env(TOP_TILE_INSERTION_PS)
  }
  set file [expr {$side eq "max" ? $::env(QRD_TILE_LIB_SLOW) : $::env(QRD_TILE_LIB_FAST)}]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.eE]+)}
  if {![regexp $side$pattern $text -> value]} {
    error "clock: no ${side}_clock_tree_path in $file"
  }
  return $value
}

# The H-tree from the clk pin to the 16 tiles
#
# Every buffer stands in a channel, and no wire from one buffer to the next is longer than
# 1.5 tile pitches P. The port buffer at the pin drives the strip's tree and the trunk,
# which runs down the central vertical channel to the root where that channel meets the
# channel below tile row 0. The root drives one branch buffer for each pair of tile
# columns, along that channel and then half a pitch down the vertical channel between the
# two columns. Each branch drives a split buffer a pitch up and a pitch down that channel,
# one for each pair of tile rows, and each split drives the leaf buffers above the clock
# pins of its four tiles, half a pitch up or down the vertical channel and half a pitch
# along the channel above each tile row. Every net is a straight line, an H of equal arms
# or, from the root, an L of equal length, so every tile sees the same six buffers and the
# same wire, 4.5 P from the trunk buffer. The buffers are SLVT, which takes about a sixth
# off the tree's latency.
proc clock_htree {sizes} {
  set block [ord::get_db_block]
  set tiles [qrd_tiles]
  set channel [ord::dbu_to_microns [expr {[[[dict get $tiles 01] getBBox] xMin] - [[[dict get $tiles 00] getBBox] xMax]}]]

  # Tile clock pins and the channel above each tile row
  set pin_x {}
  set row_y {}
  dict for {position inst} $tiles {
    lassign [split $position ""] row column
    set box [[$inst findITerm clk] getBBox]
    dict set pin_x $column [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    dict set row_y $row [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $channel / 2}]
  }

  # Port buffer, shared with the strip's tree, and the trunk
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
  set port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 0.6}]
  set port_buffer [clock_buffer clk_port_buffer [dict get $sizes port] $port_x $port_y $port_net]
  clock_move_loads $port_net [clock_output_net $port_buffer] [list [$port_buffer findITerm A]]

  set trunk [clock_buffer clk_htree_trunk [dict get $sizes trunk] $port_x [dict get $row_y 0] \
    [clock_output_net $port_buffer]]
  set root [clock_buffer clk_htree_root [dict get $sizes root] $port_x [dict get $row_y 1] \
    [clock_output_net $trunk]]

  set leaves {}
  foreach pair {0 1} {
    set west [expr {2 * $pair}]
    set east [expr {2 * $pair + 1}]
    set x [expr {([dict get $pin_x $west] + [dict get $pin_x $east]) / 2}]
    set branch [clock_buffer clk_htree_branch$pair [dict get $sizes branch] \
      $x [expr {([dict get $row_y 0] + [dict get $row_y 3]) / 2}] [clock_output_net $root]]
    foreach half {0 1} {
      set upper [expr {2 * $half}]
      set lower [expr {2 * $half + 1}]
      set split [clock_buffer clk_htree_split$pair$half [dict get $sizes split] \
        $x [expr {([dict get $row_y $upper] + [dict get $row_y $lower]) / 2}] [clock_output_net $branch]]
      foreach row [list $upper $lower] {
        foreach column [list $west $east] {
          set leaf [clock_buffer clk_htree_leaf$row$column [dict get $sizes leaf] \
            [dict get $pin_x $column] [dict get $row_y $row] [clock_output_net $split]]
          [[dict get $tiles $row$column] findITerm clk] connect [clock_output_net $leaf]
          lappend leaves $leaf
        }
      }
    }
  }
  utl::info FLW 928 "H-tree built: [llength $leaves] leaves from [$port_buffer getName]."
  return [list $port_buffer $trunk]
}

# Buffers that make up the H-tree
proc clock_htree_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_htree_* [$inst getName]] || [$inst getName] eq "clk_port_buffer"} {
      lappend insts $inst
    }
  }
  return $insts
}

# One more buffer between a driver and some of its loads, placed at the driver
proc clock_delay_tap {net loads master_name name} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 1.2}]
    }
  } else {
    lassign [$driver getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [expr {[ord::dbu_to_microns $y] - 0.27}]
  }
  set tap [clock_buffer $name $master_name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [clock_output_net $tap]
  }
  return $tap
}

# Mean arrival (ps) at a list of STA pins, late at the slow corner or early at the fast one
proc clock_mean {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc clock_spread {pins side} {
  set values [lmap pin $pins {get_property $pin arrival_${side}_rise}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Clock pins of the top's own flops in one clock domain; tiles, SRAMs and clock gates aside
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {$clock in [lmap domain [get_property $pin clock_domains] {get_name $domain}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay taps whose names start with a prefix, and a free name for one more
proc clock_taps {prefix} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
      lappend taps $inst
    }
  }
  return $taps
}

proc clock_tap_name {prefix} {
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> index]} {
      set last [expr {max($last, $index)}]
    }
  }
  return $prefix[expr {$last + 1}]
}

# Take a delay tap out, its loads back on its input net
proc clock_remove_tap {tap} {
  set input [[$tap findITerm A] getNet]
  set output [clock_output_net $tap]
  foreach load [clock_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $output
}

# Parasitics after an edit of the tree. On global routes, the whole design is routed
# again: incremental routing here leaves the estimator in a state that the flow's repair
# refuses afterwards (EST-0104).
proc clock_refresh {parasitics} {
  if {$parasitics eq "-global_routing"} {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Strip, tiles and AXI flops brought to one mean latency at SS
# A buffer is added in front of whichever side is early, or taken from in front of the
# late side, until the means meet within half a buffer (about 9 ps). The tiles' flops
# are clocked later than their clock pins by the tile's own tree.
# The strip aims TOP_STRIP_CLOCK_LATE_PS after the tiles. On global routes the strip's
# tree reads slower and the H-tree faster than once extracted, and a balance that met
# there left the strip 8.3 ps (r12) and 29.9 ps (r16) ahead of the tiles at SS in the
# final layout, and 34 and 47 ps ahead at FF, where its output ports then missed hold
# against the tiles' mean.
# The delay taps are SLVT, as are the H-tree and the tiles' trees, so that the strip's
# latency scales from SS to FF as the tiles' does. The LVT taps of r16 ran 17 ps further
# ahead at FF than at SS.
proc clock_balance {parasitics} {
  set block [ord::get_db_block]
  set tile_pins [get_pins u_tile_*/clk]
  set strip_pins [clock_register_pins clk]
  set axi_pins [clock_register_pins axi_clk]
  set tile_insertion [expr {[clock_tile_insertion] + $::env(TOP_STRIP_CLOCK_LATE_PS)}]
  set port_net [clock_output_net [$block findInst clk_port_buffer]]
  set trunk [$block findInst clk_htree_trunk]
  set tap $::env(TOP_CLOCK_DELAY_TAP)

  for {set step 0} {$step < 16} {incr step} {
    clock_refresh $parasitics
    set tiles_mean [expr {[clock_mean $tile_pins max] + $tile_insertion}]
    set strip_mean [clock_mean $strip_pins max]
    set gap [expr {$tiles_mean - $strip_mean}]
    utl::info FLW 929 [format "Tile flops %.1f ps (with the strip's lag), strip flops %.1f ps at SS." $tiles_mean $strip_mean]
    if {abs($gap) < 9.0} {
      break
    }
    for {set count [expr {max(1, round(abs($gap) / 18.0))}]} {$count > 0} {incr count -1} {
      set htree_taps [clock_taps clk_htree_delay]
      set strip_taps [clock_taps clk_strip_delay]
      if {$gap > 0 && [llength $htree_taps]} {
        clock_remove_tap [lindex $htree_taps 0]
      } elseif {$gap > 0} {
        set loads {}
        foreach load [clock_loads $port_net] {
          if {![string match clk_htree* [[$load getInst] getName]]} {
            lappend loads $load
          }
        }
        clock_delay_tap $port_net $loads $tap [clock_tap_name clk_strip_delay]
      } elseif {[llength $strip_taps]} {
        clock_remove_tap [lindex $strip_taps 0]
      } else {
        set input [[$trunk findITerm A] getNet]
        clock_delay_tap $input [list [$trunk findITerm A]] $tap [clock_tap_name clk_htree_delay]
      }
    }
  }

  set axi_net [[$block findBTerm axi_clk] getNet]
  for {set step 0} {$step < 16} {incr step} {
    clock_refresh $parasitics
    set strip_mean [clock_mean $strip_pins max]
    set axi_mean [clock_mean $axi_pins max]
    set gap [expr {$strip_mean - $axi_mean}]
    utl::info FLW 923 [format "Strip flops %.1f ps, AXI flops %.1f ps at SS." $strip_mean $axi_mean]
    if {abs($gap) < 9.0} {
      break
    }
    for {set count [expr {max(1, round(abs($gap) / 18.0))}]} {$count > 0} {incr count -1} {
      set axi_taps [clock_taps axi_clk_delay]
      if {$gap > 0} {
        clock_delay_tap $axi_net [clock_loads $axi_net] $tap [clock_tap_name axi_clk_delay]
      } elseif {[llength $axi_taps]} {
        clock_remove_tap [lindex $axi_taps 0]
      }
    }
  }
}

# Trims ahead of leaves that now come late
# A trim chosen on one estimate can leave its leaf the latest of the tree on the next. On
# the 5.472 um channels (run r31c) such a trim put the strip's latest port register 64.9 ps
# after the mean at global route, against the window of 50.9 ps.
proc clock_untrim {clock window} {
  set pins [clock_register_pins $clock]
  set mean [clock_mean $pins max]
  set groups {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] [get_property $pin arrival_max_rise]
  }
  set removed 0
  foreach tap [clock_taps clk_trim] {
    set arrivals {}
    foreach name [dict keys [clock_downstream_nets $tap]] {
      if {[dict exists $groups $name]} {
        lappend arrivals {*}[dict get $groups $name]
      }
    }
    if {[llength $arrivals] && [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] > $mean + $window} {
      clock_remove_tap $tap
      incr removed
    }
  }
  return $removed
}

# Early branches of a register tree held back
# The tree builder balances the gated branches against the free ones only coarsely. Each
# clock net whose flops are clocked more than the window ahead of the clock's mean gets a
# buffer in front of them, in up to three passes. Trims ahead of late leaves come out first,
# and a pass that widens the spread is taken back; on run r31e this took the strip's spread
# at global route from 100.3 to 70.6 ps and its port registers to -32.6 to +31.5 ps.
proc clock_trim {clock window master parasitics} {
  set block [ord::get_db_block]
  set pins [clock_register_pins $clock]
  clock_refresh $parasitics
  if {[clock_untrim $clock $window]} {
    clock_refresh $parasitics
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set mean [clock_mean $pins max]
    set before [clock_spread $pins max]
    set groups {}
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups [$net getName] [get_property $pin arrival_max_rise]
    }
    set taps {}
    dict for {name arrivals} $groups {
      if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean - $window} {
        set net [$block findNet $name]
        lappend taps [clock_delay_tap $net [clock_loads $net] $master [clock_tap_name clk_trim]]
      }
    }
    if {![llength $taps]} {
      break
    }
    clock_refresh $parasitics
    set after [clock_spread $pins max]
    utl::info FLW 926 [format "%s flops: %.1f ps mean, %.1f ps spread at SS before and %.1f ps after holding back %d clock nets." \
      $clock $mean $before $after [llength $taps]]

    # A pass that widens the spread is taken back: a trim that takes a large leaf's
    # loads can delay it by more than the window.
    if {$after >= $before} {
      foreach tap $taps {
        clock_remove_tap $tap
      }
      clock_refresh $parasitics
      break
    }
  }
  utl::info FLW 926 [format "%s flops: %.1f ps mean, %.1f ps spread at SS after the trims." \
    $clock [clock_mean $pins max] [clock_spread $pins max]]
}

# A load cell that the tree builder added for balancing: a buffer or inverter whose
# output drives nothing. It is a passive load, moved with the clock pins around it.
proc clock_dummy_load {inst} {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

# Tree points for the copies of a split leaf
# On run r19 a copy hung on its buffer's input net 104 um from that net's driver, which the
# tree builder had already spread over 140 um, and three of its input writer's registers
# were clocked 51.4 ps after the registers' mean at FF (50.9 ps allowed). A copy, and the
# moved buffer itself, now hang on the input pin of the tree buffer that minimizes
# |arrival - the buffer's own input arrival| + 0.5 ps per um from the group's centre, at SS
# on the current parasitics. Only buffers of the same source and polarity count (the same
# clock gate or port, through buffers and inverters), never one below the split buffer.

# The driver of a net, or "" for a port or an undriven net
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree's source net (a port's, or a clock gate's output) and the number of inversions
# from it, traced up through buffers and inverters
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [list [$net getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [list "" $inversions]
    }
    set net $input
  }
  return [list "" $inversions]
}

proc clock_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock: no timing pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# Input pins of the clock buffers that drive a clock net: {iterm x y arrival source}
proc clock_parent_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clk_htree* [$inst getName]]} {
      continue
    }
    set output [clock_output_net $inst]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set iterm [$inst findITerm A]
    set box [$iterm getBBox]
    lappend candidates [list $iterm [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [clock_pin_arrival $iterm] [clock_source $input]]
  }
  return $candidates
}

# Nets at and below a buffer's output, through buffers and inverters
proc clock_downstream_nets {inst} {
  set found {}
  set queue [list [clock_output_net $inst]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [clock_loads $net] {
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# The net that a copy of DRIVER centred at (x, y) hangs on
proc clock_parent {candidates driver below target x y input} {
  set source [clock_source $input]
  set best ""
  foreach candidate $candidates {
    lassign $candidate iterm px py arrival from
    set net [$iterm getNet]
    if {$net eq "NULL" || $from ne $source || [dict exists $below [$net getName]]} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance [expr {$arrival - $target}] [[$iterm getInst] getName]]
    }
  }
  if {$best eq ""} {
    return $input
  }
  lassign $best cost net distance offset name
  if {$net ne $input} {
    utl::info FLW 973 [format "%s copy at (%.1f, %.1f): on %s, at %s's input %.1f um away, %+.1f ps from its own input." \
      [$driver getName] $x $y [$net getName] $name $distance $offset]
  }
  return $net
}

# Far leaves hung on a nearer net of their level
# The tree builder's own clusters can be wide: on run r21's first tree, clkbuf_4_4__f_clk_regs
# at x = 70 um drove four leaves at x = 153 to 160 um, whose output port registers were
# clocked 48 ps after the clk registers' mean at SS (50.9 ps allowed), while
# clkbuf_4_7__f_clk_regs, a driver of the same level, sat 20 um away. A leaf buffer of
# the clock's register nets that lies more than BOUND um from the driver of its input net
# moves to the nearest other net that drives leaves of the same source and polarity, when
# that net's driver lies within BOUND um of the leaf and its output arrives within
# WINDOW ps of the old driver's at SS. The farthest leaves choose first, and a driver
# takes at most four leaves so moved. On r21 a first version that chose any tree point by
# arrival and 0.3 ps per um moved 51 leaves, some onto upper levels far away, and put port
# registers 73 ps after the mean.
proc clock_rehang_leaves {clock bound window} {
  clock_refresh -placement
  set leaves {}
  foreach pin [clock_register_pins $clock] {
    set driver [clock_net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] ||
        [string match clk_htree* [$driver getName]] || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    dict set leaves [$driver getName] $driver
  }
  # Nets that drive leaves: {name {net driver x y arrival source}}
  set parents {}
  dict for {name leaf} $leaves {
    set net [[$leaf findITerm A] getNet]
    if {[dict exists $parents [$net getName]]} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    dict set parents [$net getName] [list $net $driver [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [clock_pin_arrival [$driver findITerm Y]] [clock_source $net]]
  }
  # The farthest leaves choose first.
  set far {}
  dict for {name leaf} $leaves {
    set input [[$leaf findITerm A] getNet]
    if {![dict exists $parents [$input getName]]} {
      continue
    }
    lassign [dict get $parents [$input getName]] - driver dx dy
    lassign [$leaf getLocation] lx ly
    set lx [ord::dbu_to_microns $lx]
    set ly [ord::dbu_to_microns $ly]
    set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$distance > $bound} {
      lappend far [list $distance $name $lx $ly]
    }
  }
  set moved 0
  set taken {}
  foreach item [lsort -real -decreasing -index 0 $far] {
    lassign $item distance name lx ly
    set leaf [dict get $leaves $name]
    set own [$leaf findITerm A]
    set input [$own getNet]
    lassign [dict get $parents [$input getName]] - driver dx dy arrival source
    set below [clock_downstream_nets $leaf]
    set best ""
    dict for {pname parent} $parents {
      lassign $parent net pdriver px py parrival psource
      if {$pname eq [$input getName] || $psource ne $source || [dict exists $below $pname]
          || abs($parrival - $arrival) > $window
          || ([dict exists $taken $pname] && [dict get $taken $pname] >= 4)} {
        continue
      }
      set near [expr {abs($px - $lx) + abs($py - $ly)}]
      if {$near <= $bound && ($best eq "" || $near < [lindex $best 0])} {
        set best [list $near $pname $net $parrival $pdriver]
      }
    }
    if {$best eq ""} {
      utl::info FLW 970 [format "%s: %.1f um from %s, no other driver of its level within %.0f um." \
        $name $distance [$driver getName] $bound]
      continue
    }
    lassign $best near pname net parrival pdriver
    $own disconnect
    $own connect $net
    dict incr taken $pname
    incr moved
    utl::info FLW 972 [format "%s: %.1f um from %s, now on %s, %.1f um away (%+.1f ps at SS)." \
      $name $distance [$driver getName] [$pdriver getName] $near [expr {$parrival - $arrival}]]
  }
  utl::info FLW 971 "$clock: $moved far leaves hung on a nearer driver of their level."
  return $moved
}

# Clock nets whose register loads spread too far for one buffer
# The tree builder's leaves on the output port's gated clock took loads along up to 130 um of
# the north edge, where the port's registers sit by their pins, and a trim of such a leaf
# drove all of them: on run r12, 26 clock pins reached 95.1 ps of slew at TT against 60 ps.
# Each such net whose loads are all registers (or dummy loads) and whose loads' bounding box has a half
# perimeter over LIMIT um is split, in order along x, into groups whose bounding box has a
# half perimeter of at most SPAN um and at most COUNT loads. Each group gets a buffer of its
# own at the group's centre, driven by the net, so every load of the net gains the same
# stage. A net driven by a buffer is instead split over copies of that buffer: the group
# nearest the buffer stays on it and the buffer moves to that group's centre, and each other
# group gets a copy at its centre, so its loads keep their number of stages. Each copy,
# and the moved buffer, hangs on the tree point of the same source that clock_parent
# chooses (on r16 to r19 every copy hung on the buffer's own input net). On run r14, whose
# splits all added a stage, 14 of the 637 port registers (input writer and output port) were clocked
# 59.0 ps after the port registers' mean at SS, against 50.9 ps (5% of the period).
# On run r13 the nets with a dummy load were left whole: a leaf of input reader 3's delay
# clock spread over 98 um with 10 clock pins and one dummy load, and its far pins reached
# 65.0 ps at TT.
proc clock_split_leaves {clock limit span count master_name} {
  set nets {}
  foreach pin [clock_register_pins $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set candidates [clock_parent_candidates]
  set split 0
  dict for {name net} $nets {
    set loads {}
    set registers_only 1
    foreach iterm [clock_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
                                && ![clock_dummy_load [$iterm getInst]])} {
        set registers_only 0
      }
      set box [$iterm getBBox]
      lappend loads [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $iterm]
    }
    if {[llength $loads] < 2 || !$registers_only} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
      continue
    }
    set groups {}
    set group {}
    foreach load [lsort -real -index 0 $loads] {
      set trial [concat $group [list $load]]
      set gx [lmap item $trial {lindex $item 0}]
      set gy [lmap item $trial {lindex $item 1}]
      if {[llength $group] && ([llength $trial] > $count ||
          [tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy] > $span)} {
        lappend groups $group
        set group [list $load]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] &&
        [[$driver findITerm A] getNet] ne "NULL"} {
      # Cloned: the group nearest the buffer stays on it and the buffer moves to that
      # group's centre; each other group gets a copy of the buffer at its centre. Each
      # group, the buffer's own among them, hangs on the tree point that suits it best
      # (clock_parent), which is the buffer's own input net only when that is near.
      lassign [$driver getLocation] dx dy
      set dx [ord::dbu_to_microns $dx]
      set dy [ord::dbu_to_microns $dy]
      set nearest 0
      set best ""
      for {set g 0} {$g < [llength $groups]} {incr g} {
        set group [lindex $groups $g]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $g
        }
      }
      set input [[$driver findITerm A] getNet]
      set target [clock_pin_arrival [$driver findITerm A]]
      set below [clock_downstream_nets $driver]
      for {set g 0} {$g < [llength $groups]} {incr g} {
        set group [lindex $groups $g]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        if {$g == $nearest && [$driver getPlacementStatus] ne "PLACED"} {
          continue
        }
        set parent [clock_parent $candidates $driver $below $target $x $y $input]
        if {$g == $nearest} {
          # The buffer itself moves to its group's centre: a trim sits where it was
          # inserted, by its driver, and on r15's global routes a trim left 55 um from
          # its group gave 70.9 ps of clock-pin slew at TT.
          set width [ord::dbu_to_microns [[$driver getMaster] getWidth]]
          $driver setLocation [ord::microns_to_dbu [expr {0.054 * round(($x - $width / 2) / 0.054)}]] \
            [ord::microns_to_dbu [expr {0.27 * round($y / 0.27)}]]
          $driver setPlacementStatus PLACED
          if {$parent ne $input} {
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $parent
          }
          continue
        }
        set clone [clock_buffer [clock_tap_name clk_clone] [[$driver getMaster] getName] $x $y $parent]
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect [clock_output_net $clone]
        }
      }
      incr split
      utl::info FLW 948 [format "%s: %d loads over more than %.0f um, split over %d copies of its driver %s." \
        $name [llength $loads] $limit [llength $groups] [$driver getName]]
      continue
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set tap [clock_buffer [clock_tap_name clk_split] $master_name $x $y $net]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect [clock_output_net $tap]
      }
    }
    incr split
    utl::info FLW 948 [format "%s: %d loads over more than %.0f um, split into %d buffers." \
      $name [llength $loads] $limit [llength $groups]]
  }
  utl::info FLW 949 "$clock: $split clock nets split."
  return $split
}

# Registers hung on a nearer leaf of their clock
# The tree builder's clusters and the leaf splits group registers by position, and a
# register at a group's edge can hang far from its leaf buffer. On run r42's global routes
# u_output_port.mvo_addr[1] to [4] sat 21 um west of
# clkbuf_leaf_16_u_output_port.port_clk and were clocked 28 ps after that leaf's other
# registers (+73.1 ps from the clk registers' mean at SS, +60.8 ps at FF). Routed, they
# lay 50.9 to 53.3 ps from the port registers' mean in sign-off (50.9 ps allowed) and
# had 75.8 ps of clock-pin slew at TT (60 ps allowed), while clk_clone24, a leaf of the
# same gated clock, stood 9.5 to 13.2 um from them. A register moves when its clock pin
# lies more than BOUND um from its leaf buffer's output pin and arrives more than WINDOW ps
# after the mean of that leaf's registers at SS, so that its lateness is its own wire's.
# It goes to the nearest leaf of the same source and polarity (the same port or clock
# gate, through buffers and inverters) whose buffer is at least 5 um nearer to it than
# its own, and whose registers' mean arrives at least WINDOW ps before the register at SS
# and at FF, and from 2 WINDOW ps before to 5 ps after its own leaf's mean at SS. Each
# leaf takes at most four registers. The moves are planned on one timing, then made, for
# each listed clock in turn; a clock's moves leave the others' timing as it was.
proc clock_rehang_registers {clocks bound window parasitics} {
  clock_refresh $parasitics
  set total 0
  foreach clock $clocks {
    incr total [clock_rehang_clock $clock $bound $window]
  }
  return $total
}

# A register's least setup slack at its data inputs and least hold slack at its outputs
# (ps), from the STA pin of its clock input
proc clock_register_slacks {clock_pin} {
  set setup ""
  set hold ""
  set pins [get_pins -of_objects [get_cells -of_objects $clock_pin]]
  if {[llength $pins] < 3} {
    error "clock: [get_full_name $clock_pin] has [llength $pins] pins in timing"
  }
  foreach pin $pins {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    } elseif {$direction eq "input"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
  }
  if {$setup eq ""} {
    set setup 1e9
  }
  if {$hold eq ""} {
    set hold 1e9
  }
  return [list $setup $hold]
}

proc clock_rehang_clock {clock bound window {guard ""}} {
  set pins [clock_register_pins $clock]
  # Leaf nets: {name {net driver x y source ss ff taken}}
  set leaves {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] ||
          [string match clk_htree* [$driver getName]]} {
        continue
      }
      set box [[$driver findITerm Y] getBBox]
      dict set leaves $name [dict create net $net driver $driver \
        x [ord::dbu_to_microns [$box xMin]] y [ord::dbu_to_microns [$box yMin]] \
        source [clock_source $net] ss {} ff {} taken 0]
    }
    dict with leaves $name {
      lappend ss [get_property $pin arrival_max_rise]
      lappend ff [get_property $pin arrival_min_rise]
    }
  }
  set means {}
  dict for {name leaf} $leaves {
    set ss [dict get $leaf ss]
    set ff [dict get $leaf ff]
    dict set means $name [list [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] \
      [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}]]
  }

  set moves {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set own [[$iterm getNet] getName]
    if {![dict exists $leaves $own]} {
      continue
    }
    set ss [get_property $pin arrival_max_rise]
    set ff [get_property $pin arrival_min_rise]
    lassign [dict get $means $own] own_ss own_ff
    set box [$iterm getBBox]
    set rx [ord::dbu_to_microns [$box xMin]]
    set ry [ord::dbu_to_microns [$box yMin]]
    set distance [expr {abs([dict get $leaves $own x] - $rx) + abs([dict get $leaves $own y] - $ry)}]
    if {$distance <= $bound || $ss - $own_ss <= $window} {
      continue
    }
    set source [dict get $leaves $own source]
    set best ""
    dict for {name leaf} $leaves {
      if {$name eq $own || [dict get $leaf source] ne $source || [dict get $leaf taken] >= 4} {
        continue
      }
      set near [expr {abs([dict get $leaf x] - $rx) + abs([dict get $leaf y] - $ry)}]
      lassign [dict get $means $name] leaf_ss leaf_ff
      if {$near > $distance - 5.0 || $leaf_ss > $ss - $window || $leaf_ff > $ff - $window
          || $leaf_ss > $own_ss + 5.0 || $leaf_ss < $own_ss - 2.0 * $window} {
        continue
      }
      if {$best eq "" || $near < [lindex $best 0]} {
        set best [list $near $name $leaf_ss $leaf_ff]
      }
    }
    set label [format "%s: %.1f um from %s, %+.1f ps after its registers' mean at SS" \
      [get_full_name $pin] $distance [[dict get $leaves $own driver] getName] [expr {$ss - $own_ss}]]
    if {$best eq ""} {
      utl::info FLW 917 "$label; no nearer leaf of its clock qualifies."
      continue
    }
    lassign $best near name leaf_ss leaf_ff
    if {$guard ne ""} {
      # The register is clocked earlier by the gain: paths into it lose that much setup at
      # SS and paths from it that much hold at FF.
      lassign [clock_register_slacks $pin] setup hold
      set setup_after [expr {$setup - ($ss - $leaf_ss)}]
      set hold_after [expr {$hold - ($ff - $leaf_ff)}]
      if {$setup_after < $guard || $hold_after < $guard} {
        utl::info FLW 917 [format "%s; it stays, since on %s its setup slack would be %.1f ps and its hold slack %.1f ps (at least %.1f)." \
          $label [[dict get $leaves $name driver] getName] $setup_after $hold_after $guard]
        continue
      }
    }
    dict set leaves $name taken [expr {[dict get $leaves $name taken] + 1}]
    lappend moves [list $iterm [dict get $leaves $name net] $label [[dict get $leaves $name driver] getName] \
      $near [expr {$leaf_ss - $ss}] [expr {$leaf_ff - $ff}]]
  }
  foreach move $moves {
    lassign $move iterm net label leaf near gain_ss gain_ff
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 918 [format "%s; now on %s, %.1f um away, whose registers' mean is %+.1f ps from it at SS and %+.1f ps at FF." \
      $label $leaf $near $gain_ss $gain_ff]
  }
  utl::info FLW 919 "$clock: [llength $moves] registers hung on a nearer leaf."
  return [llength $moves]
}
