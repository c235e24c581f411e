# Die, tile grid and control strip of qrd_top

# The die is built from the hardened tile and the input bank, both read from their LEF views:
#
#   tile pitch   P = T + C, rounded down to the 48 nm M4 and M5 track pitch, so that every tile
#                pin lands on a top-level track and the channel stays at C (TOP_CHANNEL) or below
#   margin       E = 4.992 um west, south and east of the grid, for the tie cells on the open
#                edges of the array
#   strip        S = B + 2 h + N, with the input bank B (42 um) upright, its 1.08 um row halo h
#                above and below, and a band N = 4 um under the north edge for the port
#                registers, so S = 48.16 um
#   die width    W = 2 E + 3 P + T, rounded up to 0.432 um (8 sites, 9 M5 tracks)
#   die height   H = E + 4 P + S, rounded up to 2.16 um (8 rows, 45 M4 tracks)
#
# The strip sits one channel above tile row 0. The core stands 0.432 um in from the west and
# east edges and 0.54 um (two rows) from the north and south edges. With T = 105.84 um and
# C = 5.472 um: P = 111.312 um, W = 450.144 um and H = 498.96 um, and the rounding gives the
# strip 48.72 um.

proc qrd_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc qrd_snap {value grid mode} {
  set steps [expr {$value / $grid}]
  if {$mode eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps) * $grid}]
}

proc qrd_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "qrd floorplan: no master $name"
  }
  return [list [qrd_microns [$master getWidth]] [qrd_microns [$master getHeight]]]
}

# Tiles by their u_tile_<i><j> names, with i the row from north and j the column from west
proc qrd_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "qrd_tile"} {
      continue
    }
    if {![regexp {(?:^|[./])u_tile_([0-3])([0-3])$} [$inst getName] -> row column]} {
      error "qrd floorplan: tile [$inst getName] is not named u_tile_<row><column>"
    }
    dict set tiles $row$column $inst
  }
  if {[dict size $tiles] != 16} {
    error "qrd floorplan: found [dict size $tiles] of 16 tiles"
  }
  return $tiles
}

# SRAM banks of one master, keyed by slice. The slice is the index that tells the four
# instances apart in their hierarchical names.
proc qrd_banks {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 4} {
    error "qrd floorplan: found [llength $names] of 4 $master_name banks"
  }
  set fields {}
  foreach name $names {
    lappend fields [regexp -all -inline {[0-9]+} $name]
  }
  set count [llength [lindex $fields 0]]
  for {set position 0} {$position < $count} {incr position} {
    set values [lsort -integer [lmap field $fields {lindex $field $position}]]
    if {$values eq {0 1 2 3}} {
      set banks {}
      foreach name $names field $fields {
        dict set banks [lindex $field $position] [[ord::get_db_block] findInst $name]
      }
      return $banks
    }
  }
  error "qrd floorplan: no slice index in the names of the $master_name banks: $names"
}

proc qrd_geometry {} {
  set track 0.048
  set channel_max $::env(TOP_CHANNEL)
  if {$channel_max > 8.0} {
    error "qrd floorplan: channel $channel_max um, more than 8 um"
  }
  set margin 4.992
  set row_halo $::env(MACRO_ROWS_HALO_Y)
  set port_band 4.0

  lassign [qrd_master_size qrd_tile] tile tile_height
  if {abs($tile - $tile_height) > 1e-6} {
    error "qrd floorplan: tile is $tile x $tile_height um, not square"
  }
  lassign [qrd_master_size fakeram_256x64] in_bank_width in_bank_height
  lassign [qrd_master_size fakeram7_128x64] out_bank_width out_bank_height

  set pitch [qrd_snap [expr {$tile + $channel_max}] $track down]
  set channel [expr {$pitch - $tile}]
  set strip [expr {$in_bank_height + 2 * $row_halo + $port_band}]
  set width [qrd_snap [expr {2 * $margin + 3 * $pitch + $tile}] 0.432 up]
  set height [qrd_snap [expr {$margin + 4 * $pitch + $strip}] 2.16 up]
  set strip_bottom [expr {$margin + 4 * $pitch}]

  # Slice j runs above tile column j, from the middle of one channel to the next.
  set slices {}
  for {set column 0} {$column < 4} {incr column} {
    set tile_x [expr {$margin + $column * $pitch}]
    set left [expr {$column == 0 ? 0.0 : $tile_x - $channel / 2}]
    set right [expr {$column == 3 ? $width : $tile_x + $tile + $channel / 2}]
    lappend slices [list $left $right $tile_x]
  }

  return [dict create tile $tile pitch $pitch channel $channel margin $margin \
    width $width height $height strip_bottom $strip_bottom row_halo $row_halo \
    port_band $port_band slices $slices \
    in_bank [list $in_bank_width $in_bank_height] out_bank [list $out_bank_width $out_bank_height]]
}

# Die and core, set before ORFS makes the rows. The core stands in from the die so that the
# outer rails keep their vias to the M5 straps, which run out to the die edge.
if {[[[ord::get_db_block] getDieArea] dx] == 0} {
  set geometry [qrd_geometry]
  set width [dict get $geometry width]
  set height [dict get $geometry height]
  set die "0 0 $width $height"
  set ::env(DIE_AREA) $die
  set ::env(CORE_AREA) "0.432 0.54 [expr {$width - 0.432}] [expr {$height - 0.54}]"
  puts "qrd floorplan: tile [dict get $geometry tile] um, pitch [dict get $geometry pitch] um,\
    channel [format %.3f [dict get $geometry channel]] um, die $die"
}
