# Release the M5 channel blockages that steered the power grid, so that signals may use them

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq $m5} {
    odb::dbObstruction_destroy $blockage
  }
}

# The M5 straps run out to the die edge to reach the outer rails' vias, and pdngen makes
# their ends supply pins. Keep the supply pins on the M9 mesh alone, where the bumps land.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set mesh {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M9"} {
        lappend mesh [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $mesh {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
