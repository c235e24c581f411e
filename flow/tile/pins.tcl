# Tile pins
# North and south pins lie on M5, east and west pins on M4. Every pin faces
# its partner on the opposite edge at the same coordinate, so that each
# tile-to-tile net crosses its channel straight.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set vertical_layer $::env(TILE_PIN_LAYER_NS)
set horizontal_layer $::env(TILE_PIN_LAYER_EW)
set depth 0.192

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc partner_names {names from to} {
  set partners {}
  foreach name $names {
    lappend partners [string map [list $from $to] $name]
  }
  return $partners
}

# Tracks between two coordinates that are free, in microns
proc free_tracks {tracks low high taken} {
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set clear 1
    foreach range $taken {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Evenly spread picks from a list of tracks
proc spread {tracks count} {
  set total [llength $tracks]
  if {$count > $total} {
    error "$count pins need more than the $total free tracks"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

proc nearest {tracks target} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

proc place_north_south {names partners xs layer depth die_low die_high} {
  foreach name $names partner $partners x $xs {
    place_pin -pin_name $name -layer $layer -location [list $x $die_high] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
    place_pin -pin_name $partner -layer $layer -location [list $x $die_low] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
  }
}

proc place_west_east {names partners ys layer depth die_low die_high} {
  foreach name $names partner $partners y $ys {
    place_pin -pin_name $name -layer $layer -location [list $die_low $y] \
      -pin_size [list $depth 0.024] -force_to_die_boundary
    place_pin -pin_name $partner -layer $layer -location [list $die_high $y] \
      -pin_size [list $depth 0.024] -force_to_die_boundary
  }
}

set x_low [expr {double([$die xMin]) / $dbu}]
set x_high [expr {double([$die xMax]) / $dbu}]
set y_low [expr {double([$die yMin]) / $dbu}]
set y_high [expr {double([$die yMax]) / $dbu}]
set core_x_low [expr {double([$core xMin]) / $dbu}]
set core_x_high [expr {double([$core xMax]) / $dbu}]
set core_y_low [expr {double([$core yMin]) / $dbu}]
set core_y_high [expr {double([$core yMax]) / $dbu}]
set x_middle [expr {($x_low + $x_high) / 2}]
set y_middle [expr {($y_low + $y_high) / 2}]

set m5_tracks {}
foreach x [[$block findTrackGrid [$tech findLayer $vertical_layer]] getGridX] {
  lappend m5_tracks [expr {double($x) / $dbu}]
}
set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer $horizontal_layer]] getGridY] {
  lappend m4_tracks [expr {double($y) / $dbu}]
}

# M5 straps of the power grid, with 0.1 um of clearance
set taken {}
set strap_span [expr {2 * $::env(TILE_M5_WIDTH) + $::env(TILE_M5_SPACING)}]
for {set x [expr {$core_x_low + $::env(TILE_M5_OFFSET)}]} {$x < $core_x_high} \
    {set x [expr {$x + $::env(TILE_M5_PITCH)}]} {
  lappend taken [list [expr {$x - 0.1}] [expr {$x + $strap_span + 0.1}]]
}

# Clock, reset and scan enable at the middle of the north edge
set x_clock [nearest [free_tracks $m5_tracks $x_low $x_high $taken] $x_middle]
place_pin -pin_name clk -layer $vertical_layer -location [list $x_clock $y_high] \
  -pin_size [list 0.024 $depth] -force_to_die_boundary
lappend taken [list [expr {$x_clock - 0.5}] [expr {$x_clock + 0.5}]]

set x_reset [nearest [free_tracks $m5_tracks $x_low $x_high $taken] [expr {$x_clock - 1.0}]]
place_north_south rst_in rst_out $x_reset $vertical_layer $depth $y_low $y_high
lappend taken [list [expr {$x_reset - 0.2}] [expr {$x_reset + 0.2}]]

set x_enable [nearest [free_tracks $m5_tracks $x_low $x_high $taken] [expr {$x_clock + 1.0}]]
place_north_south scan_en_in scan_en_out $x_enable $vertical_layer $depth $y_low $y_high
lappend taken [list [expr {$x_enable - 0.2}] [expr {$x_enable + 0.2}]]

# Scan chains, one in each quarter of the width
# Southbound chains enter north and leave south, northbound chains the reverse.
set chain_pairs {
  {scan_in_n[0] scan_out_s[0]}
  {scan_out_n[0] scan_in_s[0]}
  {scan_in_n[1] scan_out_s[1]}
  {scan_out_n[1] scan_in_s[1]}
}
set quarter 0
foreach pair $chain_pairs {
  set target [expr {$x_low + ($quarter + 0.5) * ($x_high - $x_low) / 4}]
  set x [nearest [free_tracks $m5_tracks $x_low $x_high $taken] $target]
  place_north_south [lindex $pair 0] [lindex $pair 1] $x $vertical_layer $depth $y_low $y_high
  lappend taken [list [expr {$x - 0.2}] [expr {$x + 0.2}]]
  incr quarter
}

# Rows in the west half, results in the east half
set row_in [port_names $block row_in_*]
set tracks [free_tracks $m5_tracks [expr {$core_x_low + 1.0}] [expr {$x_middle - 2.0}] $taken]
place_north_south $row_in [partner_names $row_in row_in_ row_out_] \
  [spread $tracks [llength $row_in]] $vertical_layer $depth $y_low $y_high

set res_out [port_names $block res_out_*]
set tracks [free_tracks $m5_tracks [expr {$x_middle + 2.0}] [expr {$core_x_high - 1.0}] $taken]
place_north_south $res_out [partner_names $res_out res_out_ res_in_] \
  [spread $tracks [llength $res_out]] $vertical_layer $depth $y_low $y_high

# Diagonal select at the middle of the west edge
set y_diagonal [nearest $m4_tracks $y_middle]
place_pin -pin_name diagonal -layer $horizontal_layer -location [list $x_low $y_diagonal] \
  -pin_size [list $depth 0.024] -force_to_die_boundary
set taken [list [list [expr {$y_diagonal - 1.0}] [expr {$y_diagonal + 1.0}]]]

# Eastbound rotations in the north half, westbound in the south half
set eastbound [port_names $block rot_in_w_*]
set tracks [free_tracks $m4_tracks [expr {$y_middle + 2.0}] [expr {$core_y_high - 1.0}] $taken]
place_west_east $eastbound [partner_names $eastbound rot_in_w_ rot_out_e_] \
  [spread $tracks [llength $eastbound]] $horizontal_layer $depth $x_low $x_high

set westbound [port_names $block rot_out_w_*]
set tracks [free_tracks $m4_tracks [expr {$core_y_low + 1.0}] [expr {$y_middle - 2.0}] $taken]
place_west_east $westbound [partner_names $westbound rot_out_w_ rot_in_e_] \
  [spread $tracks [llength $westbound]] $horizontal_layer $depth $x_low $x_high
