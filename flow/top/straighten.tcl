# Tile-to-tile crossings drawn straight on the routed top
# A net between two facing tile pins is one segment on the pins' layer and track. On runs
# r19 and r21 the detailed router took six such crossings two tracks off their pins,
# rejoining the pin's track only at the boundaries of its work regions: the pins' tracks
# (y = 190.380 and 318.060 um) lie exactly on lines of the global route's 0.57 um cells,
# and the global router's -grid_origin did not move those lines in the database (r22).
# Each net that joins exactly two tile pins on one layer and one track, and whose wire
# leaves that track, loses its wire and gets a straight segment from pin centre to pin
# centre, when no other shape on that layer lies within the layer's spacing of the new
# segment. A net with a shape in the way is left as routed, with a warning. The session
# then removes the M4 blockages that macros.tcl put between the tile columns for the router,
# and rewrites 5_4_eco.odb, which the final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]

proc straight_tile_inst {inst} {
  return [expr {[[$inst getMaster] getName] eq "qrd_tile"}]
}

# The pin's box on the top and its routing layer, or "" unless the pin has one layer
proc straight_pin_box {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  if {[dict size $layers] != 1} {
    return ""
  }
  set box [$iterm getBBox]
  return [list [lindex [dict keys $layers] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A net's routed segments, {layer xMin yMin xMax yMax}, and "via" for each via
proc straight_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lappend segments via
      } else {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Whether a net's wire leaves the line at coordinate C on LAYER (a track along x when
# HORIZONTAL, else along y), has a via, or is missing
proc straight_off_line {net layer horizontal c} {
  set segments [straight_segments $net]
  if {![llength $segments]} {
    return 1
  }
  foreach segment $segments {
    if {$segment eq "via"} {
      return 1
    }
    lassign $segment name x0 y0 x1 y1
    set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    if {$name ne $layer || $middle != $c} {
      return 1
    }
  }
  return 0
}

proc straight_overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

# For each planned segment {net layer box}, the names of other nets with a shape on its
# layer inside its box, in one pass over the block's wires
proc straight_blocked {plans} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set shapes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    foreach segment [straight_segments $net] {
      if {$segment ne "via"} {
        lappend shapes $segment
      }
    }
    foreach plan $plans {
      lassign $plan owner layer box
      if {$owner eq $net} {
        continue
      }
      foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        if {$name eq $layer && [straight_overlap $box $x0 $y0 $x1 $y1]} {
          dict lappend found [$owner getName] [$net getName]
          break
        }
      }
    }
  }
  return $found
}

set candidates 0
set plans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set inst_a [[lindex $iterms 0] getInst]
  set inst_b [[lindex $iterms 1] getInst]
  if {$inst_a eq $inst_b || ![straight_tile_inst $inst_a] || ![straight_tile_inst $inst_b]} {
    continue
  }
  set a [straight_pin_box [lindex $iterms 0]]
  set b [straight_pin_box [lindex $iterms 1]]
  if {$a eq "" || $b eq ""} {
    continue
  }
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$layer_a ne $layer_b} {
    continue
  }
  set acx [expr {($ax0 + $ax1) / 2}]
  set acy [expr {($ay0 + $ay1) / 2}]
  set bcx [expr {($bx0 + $bx1) / 2}]
  set bcy [expr {($by0 + $by1) / 2}]
  # Facing pins: the two tiles side by side (a row) or one above the other (a column)
  set tile_a [$inst_a getBBox]
  set tile_b [$inst_b getBBox]
  set apart_x [expr {[$tile_a xMax] <= [$tile_b xMin] || [$tile_b xMax] <= [$tile_a xMin]}]
  set apart_y [expr {[$tile_a yMax] <= [$tile_b yMin] || [$tile_b yMax] <= [$tile_a yMin]}]
  if {$acy == $bcy && $acx != $bcx && $apart_x && !$apart_y} {
    set horizontal 1
    set c $acy
  } elseif {$acx == $bcx && $acy != $bcy && $apart_y && !$apart_x} {
    set horizontal 0
    set c $acx
  } else {
    continue
  }
  incr candidates
  if {![straight_off_line $net $layer_a $horizontal $c]} {
    continue
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer_a]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  if {$horizontal} {
    set box [list [expr {min($acx, $bcx)}] [expr {$c - $reach}] [expr {max($acx, $bcx)}] [expr {$c + $reach}]]
  } else {
    set box [list [expr {$c - $reach}] [expr {min($acy, $bcy)}] [expr {$c + $reach}] [expr {max($acy, $bcy)}]]
  }
  lappend plans [list $net $layer_a $box [list $acx $acy $bcx $bcy]]
}
if {$candidates == 0} {
  utl::error FLW 977 "No tile-to-tile crossing found between facing pins."
}

set blocked [straight_blocked $plans]
set drawn 0
set left 0
foreach plan $plans {
  lassign $plan net layer box ends
  lassign $ends acx acy bcx bcy
  if {[dict exists $blocked [$net getName]]} {
    utl::warn FLW 976 "[$net getName] left as routed: [join [lsort -unique [dict get $blocked [$net getName]]] {, }] on $layer in its way."
    incr left
    continue
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $acx $acy
  $encoder addPoint $bcx $bcy
  $encoder end
  if {[straight_off_line $net $layer [expr {$acy == $bcy}] [expr {$acy == $bcy ? $acy : $acx}]]} {
    utl::error FLW 978 "[$net getName]: the drawn segment does not read back as straight."
  }
  incr drawn
  set names [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  utl::info FLW 975 [format "%s drawn straight on %s between %s and %s, %.3f um." [$net getName] $layer \
    {*}$names [ord::dbu_to_microns [expr {abs($acx - $bcx) + abs($acy - $bcy)}]]]
}
utl::info FLW 974 "$candidates tile-to-tile crossings between facing pins; [llength $plans] off their line; $drawn drawn straight, $left left as routed."

# The M4 blockages between the tile columns (macros.tcl) have served the router
set removed 0
set m4 [[ord::get_db_tech] findLayer M4]
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq $m4} {
    odb::dbObstruction_destroy $blockage
    incr removed
  }
}
utl::info FLW 985 "$removed M4 blockages between the tile columns removed."

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
