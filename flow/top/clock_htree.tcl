# H-tree, delay taps and SRAM taps of the top's clock trees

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

# Latency inside the tile, from its clock pin to its flops at SS
# The tile's Liberty view gives it as the clock pin's max_clock_tree_path. A value in
# TOP_TILE_INSERTION_PS takes its place, for a view written before the tile had a tree.
proc clock_tile_insertion {} {
  if {[info exists ::env(TOP_TILE_INSERTION_PS)] && $::env(TOP_TILE_INSERTION_PS) ne ""} {
    return $::env(TOP_TILE_INSERTION_PS)
  }
  set handle [open $::env(QRD_TILE_LIB_SLOW)]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.eE]+)} $text -> value]} {
    error "clock: no max_clock_tree_path in $::env(QRD_TILE_LIB_SLOW)"
  }
  return $value
}

# The H-tree from the clk pin to the 16 tiles
#
# Every buffer stands in a channel. The port buffer at the pin drives the strip's tree and
# the root, which stands where the central vertical channel meets the channel above tile
# row 0. The root drives one branch buffer for each pair of tile columns, halfway down the
# vertical channel between the two columns, and each branch drives two buffers further up
# and down that channel, one for each pair of tile rows. These drive one buffer in each
# horizontal channel above a tile row, where it meets the vertical channel, and that buffer
# drives the leaf buffers above the clock pins of its two tiles. Every net is a straight
# line or, from the root, an L of equal length, so every tile sees the same wire
# (4.5 tile pitches from the root) and the same six buffers.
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

  # Port buffer, shared with the strip's tree
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
  set port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 0.6}]
  set port_buffer [clock_buffer clk_port_buffer [dict get $sizes port] $port_x $port_y $port_net]
  clock_move_loads $port_net [clock_output_net $port_buffer] [list [$port_buffer findITerm A]]

  set root [clock_buffer clk_htree_root [dict get $sizes root] $port_x [dict get $row_y 0] \
    [clock_output_net $port_buffer]]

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
        set channel_buffer [clock_buffer clk_htree_row$row$pair [dict get $sizes channel] \
          $x [dict get $row_y $row] [clock_output_net $split]]
        foreach column [list $west $east] {
          set leaf [clock_buffer clk_htree_leaf$row$column [dict get $sizes leaf] \
            [dict get $pin_x $column] [dict get $row_y $row] [clock_output_net $channel_buffer]]
          [[dict get $tiles $row$column] findITerm clk] connect [clock_output_net $leaf]
          lappend leaves $leaf
        }
      }
    }
  }
  utl::info FLW 921 "H-tree built: [llength $leaves] leaves from [$port_buffer getName]."
  return [list $port_buffer $root]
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
