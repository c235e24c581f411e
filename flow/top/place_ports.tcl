# Strip cells at the north pins of tile row 0
# On run r16, global placement left the cells that drive or take the row-0 tiles' north pins
# as far as 154 um from them, against 1.5 channel widths. Each such cell is moved to the
# nearest free sites above its pins, in the channel under the strip, and fixed there.

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tiles [qrd_tiles]
set row0_top [[[dict get $tiles 00] getBBox] yMax]
set channel [expr {[[[dict get $tiles 00] getBBox] yMin] - [[[dict get $tiles 10] getBBox] yMax]}]
set limit [expr {1.5 * $channel}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_centre $object] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc is_tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "qrd_tile"}]
}

# North pins of tile row 0 by net
# The clock pin hangs on the H-tree, and a tied pin never switches.
set tile_pins {}
dict for {position tile} $tiles {
  if {[string index $position 0] ne "0"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" ||
        [[$iterm getBBox] yMax] < $row0_top} {
      continue
    }
    dict lappend tile_pins $net $iterm
  }
}
dict for {net pins} $tile_pins {
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      dict unset tile_pins $net
      break
    }
  }
}

# A net that also reaches other tiles, a port or more than three cells gets a buffer of its
# own for each tile, so that the part which crosses the channel stays short. On run r16
# these were rst_in and scan_en_in, shared by four tiles or by strip logic.
set nets {}
set buffers 0
dict for {net pins} $tile_pins {
  set cells 0
  set reached 0
  foreach iterm [$net getITerms] {
    if {[is_tile [$iterm getInst]]} {
      incr reached
    } else {
      incr cells
    }
  }
  set by_tile {}
  foreach iterm $pins {
    dict lappend by_tile [$iterm getInst] $iterm
  }
  if {[dict size $by_tile] == 1 && $reached == [llength $pins] && [llength [$net getBTerms]] == 0 && $cells <= 3} {
    lappend nets $net
    continue
  }
  dict for {tile own} $by_tile {
    set name [regsub -all {[^A-Za-z0-9]+} "[$tile getName]_[[[lindex $own 0] getMTerm] getName]" _]_buffer
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set local [odb::dbNet_create $block ${name}_net]
    set drives 0
    foreach iterm $own {
      if {[$iterm isOutputSignal]} {
        set drives 1
      }
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect [expr {$drives ? $local : $net}]
    [$buffer findITerm Y] connect [expr {$drives ? $net : $local}]
    lassign [pin_centre [lindex $own 0]] x y
    $buffer setLocation $x $row0_top
    $buffer setPlacementStatus PLACED
    lappend nets $local
    incr buffers
  }
}

# Cells on those nets, each aimed at the mean x of the tile pins that it reaches
set targets {}
foreach net $nets {
  set xs {}
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_tile $inst]} {
      lappend xs [lindex [pin_centre $iterm] 0]
    } elseif {![$inst isFixed]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    foreach x $xs {
      dict lappend targets $inst $x
    }
  }
}

# Free sites of the rows above tile row 0, within reach of the pins
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row0_top && [$box yMin] < $row0_top + $limit} {
    lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] {}]
  }
}
set rows [lsort -integer -index 1 $rows]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row y left right taken
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMax] > $left && [$box xMin] < $right} {
      lset rows $index 4 [lappend taken [list [$box xMin] [$box xMax]]]
    }
  }
}

# Nearest site in a row for a cell of the given width, or "" if the row has no room
proc free_site {row_entry target width} {
  lassign $row_entry row y left right taken
  set site [[$row getSite] getWidth]
  set best ""
  set start $left
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
    lassign $span taken_left taken_right
    set low [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
    set high [expr {$left + (($taken_left - $width - $left) / $site) * $site}]
    if {$high >= $low} {
      set x [expr {$left + round(double($target - $left) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      if {$best eq "" || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    set start [expr {max($start, $taken_right)}]
  }
  return $best
}

set placed {}
foreach entry [lsort -integer -index 1 [lmap {inst xs} $targets {list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]}]] {
  lassign $entry inst target
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set rise [expr {[lindex $rows $index 1] - $row0_top}]
    if {$best ne "" && $rise >= [lindex $best 0]} {
      break
    }
    set x [free_site [lindex $rows $index] [expr {$target - $width / 2}] $width]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $target) + $rise}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "No free site within [qrd_microns $limit] um above the pins of [$inst getName]."
  }
  lassign $best cost index x
  lassign [lindex $rows $index] row y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set taken [lindex $rows $index 4]
  lset rows $index 4 [lappend taken [list $x [expr {$x + $width}]]]
  lappend placed $inst
}

# Lengths as placed
set longest 0
set total 0
set over 0
foreach net $nets {
  set length [half_perimeter $net]
  set longest [expr {max($longest, $length)}]
  incr total $length
  if {$length > $limit} {
    incr over
  }
}
utl::info FLW 982 [format "Placed %d cells at the north pins of tile row 0 (%d buffers added): %d nets, %.3f um mean and %.3f um longest, %d over %.3f um." \
  [llength $placed] $buffers [llength $nets] [qrd_microns [expr {$total / max(1, [llength $nets])}]] \
  [qrd_microns $longest] $over [qrd_microns $limit]]
