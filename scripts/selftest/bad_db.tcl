# Writes a copy of a database with one planned fault, for the self-test
# Usage: BAD_KIND=slvt|crowded|moved_tile|detour|no_strip BAD_IN=in.odb BAD_OUT=out.odb openroad -exit bad_db.tcl

read_db $::env(BAD_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

proc tile_pin_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set tiles {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "qrd_tile"} {
        lappend tiles [[$iterm getInst] getName]
      }
    }
    if {[llength $tiles] == 2 && [llength [$net getITerms]] == 2 && [lindex $tiles 0] ne [lindex $tiles 1]} {
      lappend found $net
    }
  }
  return $found
}

switch $kind {
  slvt {
    # Two cells in five go to their SLVT twin.
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
      if {[incr index] % 5 >= 2} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  crowded {
    # Placed buffers raise the cell area to 65% of the core.
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set buffer [$db findMaster BUFx12_ASAP7_75t_R]
    set each [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set needed [expr {int(ceil((0.65 * [$core dx] * [$core dy] - $area) / $each))}]
    for {set i 0} {$i < $needed} {incr i} {
      set inst [odb::dbInst_create $block $buffer crowding_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "Added $needed buffers"
  }
  moved_tile {
    # u_tile_12 moves four placement sites east, off its partners' lines.
    set tile [$block findInst u_tile_12]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + 216}] $y
    $tile setPlacementStatus FIRM
    puts "Moved u_tile_12 by 0.216 um"
  }
  detour {
    # One crossing between tile rows 1 and 2 is routed with a 1 um jog in
    # the channel, short enough that only its shape is wrong.
    set tech [ord::get_db_tech]
    foreach net [tile_pin_nets $block] {
      lassign [$net getITerms] first second
      if {[[$first getInst] getName] in {u_tile_11 u_tile_21} &&
          [[$second getInst] getName] in {u_tile_11 u_tile_21}} {
        break
      }
    }
    set boxes [lsort -integer -index 1 [lmap iterm [list $first $second] {
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    lassign [lindex $boxes 0] x low
    lassign [lindex $boxes 1] - high
    set middle [expr {($low + $high) / 2}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M5] ROUTED
    $encoder addPoint $x $low
    $encoder addPoint $x [expr {$middle - 500}]
    $encoder addPoint [expr {$x + 1000}] [expr {$middle - 500}]
    $encoder addPoint [expr {$x + 1000}] [expr {$middle + 500}]
    $encoder addPoint $x [expr {$middle + 500}]
    $encoder addPoint $x $high
    $encoder end
    puts "Detoured [$net getName]"
  }
  no_strip {
    # The row 0 tiles lose their nets to the strip, so that only crossings
    # between tiles remain to be judged.
    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {^u_tile_0[0-3]$} [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(row_in_|res_out_|rst_in|scan_in_n|scan_out_n|scan_en_in)} $name]} {
          $iterm disconnect
          incr count
        }
      }
    }
    puts "Disconnected $count pins"
  }
  default {
    puts "FAIL: unknown BAD_KIND $kind"
    exit 1
  }
}

write_db $::env(BAD_OUT)
