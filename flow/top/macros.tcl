# Tile grid and SRAM banks

source [file join [file dirname [info script]] floorplan.tcl]

set geometry [qrd_geometry]
set tile [dict get $geometry tile]
set pitch [dict get $geometry pitch]
set margin [dict get $geometry margin]
set strip_bottom [dict get $geometry strip_bottom]
set row_halo [dict get $geometry row_halo]

# Tiles in rows from the north, all upright, so that each pin faces its partner's across
# the channel
dict for {position inst} [qrd_tiles] {
  lassign [split $position ""] row column
  set x [expr {$margin + $column * $pitch}]
  set y [expr {$margin + (3 - $row) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Banks at the two ends of slice j, their pin edges facing the slice logic between them.
# The pins of both macros are on their west edge, so the output bank is mirrored.
set bank_y [expr {0.048 * ceil(($strip_bottom + $row_halo) / 0.048)}]
dict for {column inst} [qrd_banks fakeram7_128x64] {
  set x [expr {$margin + $column * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}
lassign [dict get $geometry in_bank] in_bank_width
dict for {column inst} [qrd_banks fakeram_256x64] {
  set x [expr {0.048 * floor(($margin + $column * $pitch + $tile - $in_bank_width) / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows in the vertical channels
# On run r16 the rails of the rows between tile columns took a VIA23-VIA45 stack at every
# M5 strap, and the stacks' M4 pads sat on the tracks of 203 rotation pins, which then
# jogged by two tracks. Between the columns, rows stay only in the band at the middle of
# each tile row that holds no rotation pin, where the H-tree buffers and the tie cells of
# the diagonal pins stand, and only where both rails keep one M4 pitch (the stack's pad
# plus the layer's spacing) from every pin. Rows above and below the pins stay.
set block [ord::get_db_block]
set clearance [[[ord::get_db_tech] findLayer M4] getPitch]
# Beyond the outermost crossing pins one row more is cut, for the M4 blockages below
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {$clearance + $row_height}]
set tiles [qrd_tiles]
set tile_master [[dict get $tiles 00] getMaster]

# Edge pins of the tile on M4, {name side yMin yMax} in the tile's frame
set edge_pins {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} {
        continue
      }
      if {[$box xMax] >= [$tile_master getWidth]} {
        lappend edge_pins [list [$mterm getName] east [$box yMin] [$box yMax]]
      } elseif {[$box xMin] <= 0} {
        lappend edge_pins [list [$mterm getName] west [$box yMin] [$box yMax]]
      }
    }
  }
}

# Each channel's x span and band of kept rows, and every pin that faces it
set channels {}
dict for {position west} $tiles {
  lassign [split $position ""] row column
  if {$column == 3} {
    continue
  }
  set east [dict get $tiles $row[expr {$column + 1}]]
  set bottom [[$west getBBox] yMin]
  set pins {}
  set crossings {}
  foreach pin $edge_pins {
    lassign $pin name side low high
    set inst [expr {$side eq "east" ? $west : $east}]
    set other [expr {$side eq "east" ? $east : $west}]
    lappend pins [list [expr {$bottom + $low}] [expr {$bottom + $high}]]
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $other} {
        lappend crossings [list [expr {$bottom + $low}] [expr {$bottom + $high}]]
        break
      }
    }
  }
  if {[llength $crossings] < 2} {
    utl::error FLW 979 "Only [llength $crossings] pins cross the channel east of [$west getName]."
  }
  set crossings [lsort -integer -index 0 $crossings]
  set band {0 0}
  foreach below [lrange $crossings 0 end-1] above [lrange $crossings 1 end] {
    if {[lindex $above 0] - [lindex $below 1] > [lindex $band 1] - [lindex $band 0]} {
      set band [list [lindex $below 1] [lindex $above 0]]
    }
  }
  lappend channels [dict create left [[$west getBBox] xMax] right [[$east getBBox] xMin] \
    low [lindex $crossings 0 0] high [lindex [lsort -integer -index 1 $crossings] end 1] \
    band $band pins $pins]
}

proc rail_clear {rail pins clearance} {
  foreach pin $pins {
    if {[lindex $pin 1] > $rail - $clearance && [lindex $pin 0] < $rail + $clearance} {
      return 0
    }
  }
  return 1
}

# Channel spans to take out of each row
set cuts {}
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[$box xMax] <= [dict get $channel left] || [$box xMin] >= [dict get $channel right] ||
        [$box yMax] + $reach <= [dict get $channel low] || [$box yMin] - $reach >= [dict get $channel high]} {
      continue
    }
    lassign [dict get $channel band] band_low band_high
    set pins [dict get $channel pins]
    if {[$box yMin] - $clearance >= $band_low && [$box yMax] + $clearance <= $band_high &&
        [rail_clear [$box yMin] $pins $clearance] && [rail_clear [$box yMax] $pins $clearance]} {
      incr kept
      continue
    }
    dict lappend cuts [$row getName] [list [dict get $channel left] [dict get $channel right]]
  }
}

# Rows split around the cuts, keeping site, orientation and spacing
set rows_cut 0
foreach row [$block getRows] {
  if {![dict exists $cuts [$row getName]]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set site_width [$site getWidth]
  set count [$row getSiteCount]
  set runs {}
  set start -1
  for {set index 0} {$index <= $count} {incr index} {
    set free [expr {$index < $count}]
    if {$free} {
      set left [expr {$origin_x + $index * $spacing}]
      foreach cut [dict get $cuts $name] {
        if {$left + $site_width > [lindex $cut 0] && $left < [lindex $cut 1]} {
          set free 0
        }
      }
    }
    if {$free && $start < 0} {
      set start $index
    } elseif {!$free && $start >= 0} {
      lappend runs [list $start $index]
      set start -1
    }
  }
  odb::dbRow_destroy $row
  set segment 0
  foreach run $runs {
    lassign $run first last
    odb::dbRow_create $block ${name}_$segment $site [expr {$origin_x + $first * $spacing}] $origin_y \
      $orient $direction [expr {$last - $first}] $spacing
    incr segment
  }
  incr rows_cut
}
utl::info FLW 980 "Rows between tile columns: $rows_cut rows cut at the rotation pins, $kept row spans kept in the middle bands."

# M4 between the tile columns kept for the crossings
# On runs r34 and r35 the H-tree net clk_htree_split00_out, double width on M4 under its
# non-default rule, jogged across the channel east of u_tile_00 on M4 beside the track of the
# crossing east_c[325]; the router bent that crossing by 0.096 um, and straighten.tcl could
# not draw it straight. In each channel between tile columns, M4 is therefore blocked from
# the lowest to the highest crossing pin, outside the band of kept rows, but for a slot along
# each facing pin's track: the pin and one M4 pitch on either side, so that one track, the
# pin's own, stays open in it. Horizontal wires of other nets there take a pin's track or M6.
# On run r37, with the blockages ending at the outermost slots, the same net jogged on M4
# right above the highest crossing of that channel (east_valid[18]) and bent it; the
# blockages therefore reach one row further out at both ends (rows cut there too), and stop
# one M4 pitch short of the first kept row's rail. straighten.tcl removes them from the
# routed database once the crossings are straight.
set m4 [[ord::get_db_tech] findLayer M4]
set blockages 0
foreach channel $channels {
  lassign [dict get $channel band] band_low band_high
  set low [expr {[dict get $channel low] - $reach + $clearance}]
  set high [expr {[dict get $channel high] + $reach - $clearance}]
  set slots {}
  foreach pin [dict get $channel pins] {
    lappend slots [list [expr {[lindex $pin 0] - $clearance}] [expr {[lindex $pin 1] + $clearance}]]
  }
  set slots [lsort -integer -index 0 $slots]
  foreach span [list [list $low [expr {$band_low + $clearance}]] [list [expr {$band_high - $clearance}] $high]] {
    lassign $span from to
    foreach slot $slots {
      lassign $slot slot_low slot_high
      if {$slot_high <= $from || $slot_low >= $to} {
        continue
      }
      if {$slot_low > $from} {
        odb::dbObstruction_create $block $m4 [dict get $channel left] $from [dict get $channel right] $slot_low
        incr blockages
      }
      set from [expr {max($from, $slot_high)}]
    }
    if {$to > $from} {
      odb::dbObstruction_create $block $m4 [dict get $channel left] $from [dict get $channel right] $to
      incr blockages
    }
  }
}
utl::info FLW 984 "M4 between tile columns: $blockages blockages around the facing pins' tracks in [llength $channels] channels."
