# Power grid: M8 and M9 mesh over the die, M7 down to the tiles and the strip's M5 and M6 grid

source [file join [file dirname [info script]] floorplan.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M5 straps off the tracks of the tiles' north and south pins in the channel above each
# tile, where those pins cross on M5 to the facing pins of the tile above, or to the strip.
# Each pin's column, widened by a spacing on either side, is blocked across the channel; the
# straps between the columns stay and feed the channel's rails. Run r11 kept M5 out of the
# whole channel, so the rows between the strip and tile row 0 drew their supply along
# 106 um of M1 and M2 rail from the column gaps, and dropped 14.6%. The blockages only steer
# pdngen and are removed after it.
set channel [dict get [qrd_geometry] channel]
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set clear [ord::microns_to_dbu 0.096]
set tiles [qrd_tiles]
set master [[dict get $tiles 00] getMaster]
set columns {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m5 && ([$box yMax] >= [$master getHeight] || [$box yMin] <= 0)} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if {![llength $columns]} {
  utl::error FLW 940 "qrd_tile has no M5 pins on its north or south edge"
}
set columns [lsort -unique $columns]
utl::info FLW 941 "M5 straps kept off [llength $columns] pin columns in each channel"
dict for {position tile} $tiles {
  set box [$tile getBBox]
  foreach column $columns {
    lassign $column x0 x1
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $x0 - $clear}] [$box yMax] \
      [expr {[$box xMin] + $x1 + $clear}] [expr {[$box yMax] + [ord::microns_to_dbu $channel]}]
  }
}

# Standard cells: M1 and M2 rails, M5 and M6 straps, M7 to the mesh. The M5 straps run out
# to the die edge, so that the rails at the core's north and south edges keep their vias.
#
# The M5 pair's pitch, offset and spacing set which straps reach the rows of the channels
# over the tiles. The tiles' north and south pins stand on an 0.864 um pitch; pdngen drops a
# strap from a channel when its edge comes within 0.192 um of a pin (the 0.096 um blockage
# above and pdngen's own spacing), so a strap reaches a channel only in a 0.336 um window of
# each 0.864 um. A 5.4 um pitch steps the straps through four phases of that window (5.4 um
# is 0.216 um past a multiple of 0.864), so where one phase alone falls in it the straps that
# cross stand 21.6 um apart or more; and which phases fall in it differs between tile
# columns, the tile pitch being 0.72 um past a multiple of 0.864. On run r35 (pitch 5.4,
# offset 0.3, spacing 0.072) the channel between the strip and tile row 0 had VDD gaps of up
# to 37.8 um (x 116 to 152 over u_tile_01) and the top's drop was 2.70% against 2.0% at a
# clock buffer there; at offset 4.812 and spacing 0.288 the gaps were 21.6 um and VSS still
# dropped 2.11% at a clock buffer over u_tile_00. A 5.304 um pitch steps through the window
# in finer phases. scripts/m5_channel_straps.py chose pitch, offset and spacing (pdngen's own
# straps read back on r35's floorplan agree with it): largest gap 15.9 um for either net along
# that channel, 54 VDD and 55 VSS straps across it (r35: 48 and 43), a pair in each channel
# between tile columns, and 2% more straps over the strip than at 5.4 um. In a trial on r35's
# routed database with its grid alone rebuilt so (signal wires as routed), signoff's ir check
# read 1.71% (VDD) and 1.73% (VSS), both worst at an output SRAM bank.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch 5.304 -offset 0.876 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# One more M7 pair down the middle of each channel between tile columns, at the tile pitch.
# The 10.8 um pitch does not divide the tile pitch, and on the 111.312 um pitch the channel
# between columns 1 and 2 got no M7 strap: pdngen's own channel repair gave its bands of
# rows M7 pieces 11 um long, which met no M8 strap, and the final report's connectivity
# check stopped run r34 (PSM-0069, 111 cells between u_tile_21 and u_tile_22 unconnected).
# The pair's first strap lies 0.336 um west of the channel's centre, as the core pairs'.
set first [[dict get $tiles 00] getBBox]
set core_x [[$block getCoreArea] xMin]
set pitch [dict get [qrd_geometry] pitch]
set offset [expr {[ord::dbu_to_microns [expr {[$first xMax] - $core_x}]] + $channel / 2 - 0.336}]
utl::info FLW 938 [format "M7 pairs in the channels between tile columns: offset %.3f um, pitch %.3f um" \
  $offset $pitch]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the V6, V7 and V8 arrays at the deck's spacing; pdngen packs them closer.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M6 supply pins meet the M7 straps that pass over them
define_pdn_grid -name tiles -macro -cells qrd_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM banks: their M4 supply stripes meet the M5 straps that pass over them
define_pdn_grid -name banks -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
