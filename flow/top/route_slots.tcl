# Slots of the M4 blockages between the tile columns widened for detailed routing
# macros.tcl leaves a slot of one M4 pitch either side of each facing pin's track, which the
# global router reads as that one track. The detailed router holds each blockage, a wide
# shape, to the LEF's wide-metal spacing on M4 (0.072 um, against 0.024 um between
# minimum-width wires), so on run r37 the crossings in those slots, 0.048 um from the
# blockages, read 8,667 M4 spacing markers after its first pass (r35, without the blockages:
# 138). Each blockage here gives up 0.024 um at both ends, so that every slot keeps 0.072 um
# of space either side of the pin's track and still holds no other track.

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set wide_spacing [ord::microns_to_dbu 0.072]
set narrow [expr {$wide_spacing - [$m4 getPitch]}]
set blockages {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[$box getTechLayer] eq $m4} {
    lappend blockages [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $blockages]} {
  utl::error FLW 986 "No M4 blockage between the tile columns to widen the slots of."
}
foreach item $blockages {
  lassign $item blockage x0 y0 x1 y1
  if {$y1 - $y0 <= 2 * $narrow} {
    utl::error FLW 987 "M4 blockage ($x0 $y0 $x1 $y1) is too short to give up [ord::dbu_to_microns $narrow] um at both ends."
  }
  odb::dbObstruction_destroy $blockage
  odb::dbObstruction_create $block $m4 $x0 [expr {$y0 + $narrow}] $x1 [expr {$y1 - $narrow}]
}
utl::info FLW 988 "[llength $blockages] M4 blockages between the tile columns narrowed by [ord::dbu_to_microns $narrow] um at both ends."
