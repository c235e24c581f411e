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
