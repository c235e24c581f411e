# Channel crossings of the tile array on the top's database
# Usage: CHANNEL_ODB=qrd_top.odb openroad -no_init -exit scripts/channel_check.tcl

set length_ratio 1.5

# A routed crossing may stray this far (um) from the line between its pins.
set straight_tolerance 0.05

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {![info exists ::env(CHANNEL_ODB)] || ![file readable $::env(CHANNEL_ODB)]} {
  fail "cannot read the database named by CHANNEL_ODB"
}
if {[catch {read_db $::env(CHANNEL_ODB)} message]} {
  fail "cannot read $::env(CHANNEL_ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Tile grid
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qrd_tile" &&
      [regexp {^u_tile_([0-3])([0-3])$} [$inst getName] -> row column]} {
    dict set tiles $row$column $inst
  }
}
if {[dict size $tiles] != 16} {
  fail "[dict size $tiles] tiles named u_tile_<row><column>, not 16"
}
set master [[dict get $tiles 00] getMaster]
set pitch_x [expr {[[[dict get $tiles 01] getBBox] xMin] - [[[dict get $tiles 00] getBBox] xMin]}]
set pitch_y [expr {[[[dict get $tiles 00] getBBox] yMin] - [[[dict get $tiles 10] getBBox] yMin]}]
set channel_x [expr {$pitch_x - [$master getWidth]}]
set channel_y [expr {$pitch_y - [$master getHeight]}]
if {$channel_x <= 0 || $channel_y <= 0} {
  fail "tiles overlap: pitch [um $pitch_x] by [um $pitch_y] um"
}
set row0_top [[[dict get $tiles 00] getBBox] yMax]
puts [format "Tiles %.3f by %.3f um, pitch %.3f by %.3f um, channels %.3f um between columns and %.3f um between rows" \
  [um [$master getWidth]] [um [$master getHeight]] [um $pitch_x] [um $pitch_y] [um $channel_x] [um $channel_y]]

set tile_of {}
dict for {position inst} $tiles {
  dict set tile_of [$inst getName] $position
}

# Side of a tile pin, from its shapes against the tile's outline
proc pin_side {iterm} {
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  if {[$box yMax] >= [$outline yMax]} { return N }
  if {[$box yMin] <= [$outline yMin]} { return S }
  if {[$box xMin] <= [$outline xMin]} { return W }
  if {[$box xMax] >= [$outline xMax]} { return E }
  return none
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire length of a net and the centre points of its wires, or "" if it has
# no wires
proc routed {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set length 0
  set points {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [$point x] [$point y]]
    lappend points $previous
    set shape [odb::dbWirePathShape]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set here [list [$point x] [$point y]]
      if {![[$shape cget -shape] isVia]} {
        incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      lappend points $here
      set previous $here
    }
  }
  return [list $length $points]
}

# Half perimeter of a net's pins, the estimate before routing
proc estimated {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^TIE} [[$inst getMaster] getName]]
}

# Routing state
# More than half of the signal nets with wires makes a routed database, in
# which every crossing is measured on its wires.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed_database [expr {2 * $wired_nets > $signal_nets}]
puts "Signal nets: $signal_nets, $wired_nets with wires, [expr {$routed_database ? {routed} : {estimated from pins}}]"

# Connections
# A connection is a tile pin's net, followed through the buffers and delay
# cells that sit in the array's channels to its far ends. Clock pins hang on the top's tree, and pins tied
# to a constant never switch, so neither is a crossing.
set failures {}
set counts [dict create tile 0 strip 0 port 0 constant 0 loop 0 open 0]
set longest [dict create tile 0 strip 0]
set visited {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $visited $net]} continue
  set has_tile 0
  foreach iterm [$net getITerms] {
    if {[dict exists $tile_of [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "clk"} {
      set has_tile 1
    }
  }
  if {!$has_tile} continue

  set queue [list $net]
  set nets {}
  set tile_pins {}
  set ends {}
  set ports 0
  set constant 0
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    lappend nets $current
    incr ports [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $tile_of [$inst getName]]} {
        lappend tile_pins $iterm
      } elseif {[is_tie $inst]} {
        set constant 1
      } elseif {[is_repeater $inst] && [lindex [$inst getLocation] 1] < $row0_top} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      } else {
        lappend ends $iterm
      }
    }
  }

  set first_pin [lindex $tile_pins 0]
  set label [[$first_pin getInst] getName]/[[$first_pin getMTerm] getName]
  set in_tiles [lsort -unique [lmap iterm $tile_pins {[$iterm getInst] getName}]]
  if {$constant} {
    dict incr counts constant
    continue
  }
  if {$ports} {
    dict incr counts port
    continue
  }

  # A pin whose net reaches nothing else (an edge tile's outward output) or
  # only its own tile crosses no channel; judge it before its wires, since an
  # open output has none.
  if {[llength $in_tiles] == 1 && ![llength $ends]} {
    dict incr counts [expr {[llength $tile_pins] == 1 ? "open" : "loop"}]
    continue
  }

  # Length and straightness
  set length 0
  set points {}
  set unrouted 0
  foreach current $nets {
    set wires [routed $current]
    if {$wires eq ""} {
      set unrouted 1
      incr length [estimated $current]
    } else {
      incr length [lindex $wires 0]
      lappend points {*}[lindex $wires 1]
    }
  }
  if {$unrouted && $routed_database} {
    lappend failures "$label is not routed"
    continue
  }

  # A net from the strip may reach the north pins of several row-0 tiles: it
  # is a strip connection, with each tile pin judged as one.
  set from_strip [expr {[llength $ends] > 0}]
  foreach end $ends {
    if {[lindex [centre $end] 1] < $row0_top} {
      set from_strip 0
    }
  }
  foreach pin $tile_pins {
    if {[pin_side $pin] ne "N" || [string index [dict get $tile_of [[$pin getInst] getName]] 0] ne "0"} {
      set from_strip 0
    }
  }

  if {[llength $in_tiles] >= 2 && !$from_strip} {
    # Tile to tile: two pins facing each other across one channel
    if {[llength $tile_pins] != 2 || [llength $ends]} {
      lappend failures "$label joins [llength $tile_pins] tile pins and [llength $ends] other cells"
      continue
    }
    lassign $tile_pins first second
    set first_side [pin_side $first]
    set second_side [pin_side $second]
    scan [dict get $tile_of [[$first getInst] getName]] %1d%1d row column
    scan [dict get $tile_of [[$second getInst] getName]] %1d%1d other_row other_column
    set facing [expr {
      ($first_side eq "S" && $second_side eq "N" && $other_row == $row + 1 && $other_column == $column) ||
      ($first_side eq "N" && $second_side eq "S" && $other_row == $row - 1 && $other_column == $column) ||
      ($first_side eq "E" && $second_side eq "W" && $other_column == $column + 1 && $other_row == $row) ||
      ($first_side eq "W" && $second_side eq "E" && $other_column == $column - 1 && $other_row == $row)}]
    if {!$facing} {
      lappend failures "$label runs from side $first_side of u_tile_$row$column to side $second_side of u_tile_$other_row$other_column"
      continue
    }
    set across [expr {$first_side in {N S} ? 0 : 1}]
    set width [expr {$across == 0 ? $channel_y : $channel_x}]
    set line [lindex [centre $first] $across]
    set offset [expr {abs([lindex [centre $second] $across] - $line)}]
    foreach point $points {
      set offset [expr {max($offset, abs([lindex $point $across] - $line))}]
    }
    dict incr counts tile
    dict set longest tile [expr {max([dict get $longest tile], $length)}]
    if {[um $offset] > $straight_tolerance} {
      lappend failures [format "%s bends %.3f um off its line" $label [um $offset]]
    }
  } else {
    # Tile to strip: from a north pin of tile row 0 to cells above it. The
    # far ends are cells, not a facing pin, so a sideways run shows in the
    # length alone.
    set width $channel_y
    if {!$from_strip} {
      lappend failures "$label ends on cells inside the array: [lsort -unique [lmap end $ends {[$end getInst] getName}]]"
      continue
    }
    dict incr counts strip
    dict set longest strip [expr {max([dict get $longest strip], $length)}]
  }
  if {$length > $length_ratio * $width} {
    lappend failures [format "%s is %.3f um long, limit %.3f um" $label [um $length] [um [expr {$length_ratio * $width}]]]
  }
}

puts [format "Tile to tile: %d connections, longest %.3f um" [dict get $counts tile] [um [dict get $longest tile]]]
puts [format "Tile to strip: %d connections, longest %.3f um" [dict get $counts strip] [um [dict get $longest strip]]]
puts "Not judged: [dict get $counts port] to top-level ports, [dict get $counts constant] tied,\
  [dict get $counts loop] back into the same tile, [dict get $counts open] on a single pin"
if {![dict get $counts tile]} {
  lappend failures "no tile-to-tile connections found"
}

if {[info exists ::env(CHANNEL_REPORT)]} {
  set handle [open $::env(CHANNEL_REPORT) w]
  foreach failure $failures {
    puts $handle $failure
  }
  close $handle
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    puts "  $failure"
  }
  if {[llength $failures] > 30} {
    puts "  and [expr {[llength $failures] - 30}] more"
  }
  fail "[llength $failures] channel crossings miss the rule (straight, at most $length_ratio channel widths)"
}
puts "PASS: every channel crossing is straight and at most $length_ratio channel widths long"
