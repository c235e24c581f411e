# Holds the placed qrd_top and its flow settings to the floorplan targets.
# Usage, from the project root: QRD_TOP_ODB=build/.../3_place.odb openroad -no_init -exit scripts/check_top_floorplan.tcl

set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    incr failures
    puts "FAIL: $message"
  }
}

proc finish {} {
  global failures checks
  if {$failures} {
    puts "check_top_floorplan: FAIL ($failures of $checks checks)"
    exit 1
  }
  puts "check_top_floorplan: PASS ($checks checks)"
  exit 0
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Targets
# Channels, layers and pin sides come from the specification's floorplan; the routing layers
# also from the locked limits.
set channel_max 8.0
set strip_gap_max 8.0
set halo_min 1.0
set hold_room_min 10.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set north_patterns {clk axi_clk rst_n iss_* mvi_* mvo_* scan_*}
set west_patterns {s_axi_* axi_rst_n}

proc read_setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no match for $pattern in $file"
  }
  return [string trim $value]
}

if {[catch {
  set limits_top [read_setting signoff/qrd_top.limits.toml {^top_layer\s*=\s*"(\S+)"}]
  set limits_supply [read_setting signoff/qrd_top.limits.toml {^top_supply_layer\s*=\s*"(\S+)"}]
  set flow_min [read_setting flow/top/config.mk {^export MIN_ROUTING_LAYER\s*=\s*(\S+)}]
  set flow_max [read_setting flow/top/config.mk {^export MAX_ROUTING_LAYER\s*=\s*(\S+)}]
  set flow_clock_min [read_setting flow/top/config.mk {^export MIN_CLK_ROUTING_LAYER\s*=\s*(\S+)}]
  set odb_file $::env(QRD_TOP_ODB)
  read_db $odb_file
} message]} {
  puts "FAIL: cannot read the design or its settings: $message"
  puts "check_top_floorplan: FAIL"
  exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Flow settings: signals on M1-M7, power above
check {$limits_top eq "M7" && $limits_supply eq "M9"} "locked limits give signal top $limits_top, supply top $limits_supply"
check {$flow_max eq $limits_top} "MAX_ROUTING_LAYER $flow_max differs from the signal top layer $limits_top"
check {$flow_min in $signal_layers && $flow_clock_min in $signal_layers} "routing layers $flow_min and $flow_clock_min are not signal layers"

# Tile grid
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrd_tile"} {
    continue
  }
  if {![regexp {(?:^|[./])u_tile_([0-3])([0-3])$} [$inst getName] -> row column]} {
    check 0 "tile [$inst getName] is not named u_tile_<row><column>"
    continue
  }
  dict set tiles $row$column $inst
}
check {[dict size $tiles] == 16} "[dict size $tiles] tiles, not 16"
if {[dict size $tiles] != 16} {
  finish
}

set tile_master [[dict get $tiles 00] getMaster]
set tile_size [um [$tile_master getWidth]]
check {[$tile_master getWidth] == [$tile_master getHeight]} "tile is not square"
dict for {position inst} $tiles {
  check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], not R0"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is [$inst getPlacementStatus]"
}

proc tile_x {row column} {
  global tiles
  return [um [[[dict get $tiles $row$column] getBBox] xMin]]
}
proc tile_y {row column} {
  global tiles
  return [um [[[dict get $tiles $row$column] getBBox] yMin]]
}

set pitch [expr {[tile_x 0 1] - [tile_x 0 0]}]
set channel [expr {$pitch - $tile_size}]
check {$channel > 0 && $channel <= $channel_max + 1e-6} "channel $channel um, limit $channel_max um"
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set expected_x [expr {[tile_x 0 0] + $column * $pitch}]
    set expected_y [expr {[tile_y 0 0] - $row * $pitch}]
    check {abs([tile_x $row $column] - $expected_x) < 1e-3 && abs([tile_y $row $column] - $expected_y) < 1e-3} \
      "u_tile_$row$column at ([tile_x $row $column], [tile_y $row $column]) is off the [format %.3f $pitch] um grid"
  }
}
set grid_left [tile_x 0 0]
set grid_right [expr {[tile_x 0 3] + $tile_size}]
set row0_top [expr {[tile_y 0 0] + $tile_size}]

# Tile-to-tile nets run straight across one channel, pin facing pin
set crossings 0
set bent 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set tile_pins {}
  set other_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "qrd_tile"} {
      lappend tile_pins $iterm
    } else {
      incr other_pins
    }
  }
  if {[llength $tile_pins] < 2 || $other_pins} {
    continue
  }
  if {[llength [lsort -unique [lmap iterm $tile_pins {[$iterm getInst] getName}]]] == 1} {
    continue
  }
  if {[llength $tile_pins] > 2} {
    check 0 "net [$net getName] joins [llength $tile_pins] tile pins"
    continue
  }
  incr crossings
  lassign [lmap iterm $tile_pins {$iterm getBBox}] first second
  set dx [um [expr {abs(([$first xMin] + [$first xMax]) - ([$second xMin] + [$second xMax])) / 2}]]
  set dy [um [expr {abs(([$first yMin] + [$first yMax]) - ([$second yMin] + [$second yMax])) / 2}]]
  set straight [expr {min($dx, $dy) < 1e-3}]
  set length [expr {max($dx, $dy)}]
  if {!$straight || $length > 1.5 * $channel} {
    if {[incr bent] <= 5} {
      puts "  net [$net getName] crosses [format %.3f $dx] x [format %.3f $dy] um between tile pins"
    }
  }
}
check {$crossings > 0} "no tile-to-tile nets found"
check {$bent == 0} "$bent of $crossings tile-to-tile nets are not straight or are longer than [format %.3f [expr {1.5 * $channel}]] um"

# SRAM banks: one input and one output bank in each slice, above its tile column, pin edges
# facing the slice logic
proc slice_span {column} {
  global channel pitch die_width
  set left [expr {$column == 0 ? 0.0 : [tile_x 0 $column] - $channel / 2}]
  set right [expr {$column == 3 ? $die_width : [tile_x 0 $column] + $pitch - $channel / 2}]
  return [list $left $right]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeram7_128x64}} {
    continue
  }
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set column -1
  for {set index 0} {$index < 4} {incr index} {
    lassign [slice_span $index] span_left span_right
    if {$left >= $span_left - 1e-6 && $right <= $span_right + 1e-6} {
      set column $index
    }
  }
  check {$column >= 0} "bank [$inst getName] lies across a slice boundary"
  check {[um [$box yMin]] >= $row0_top} "bank [$inst getName] reaches below the strip"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "bank [$inst getName] is [$inst getPlacementStatus]"
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2}]
  dict lappend banks $column [list $inst $master $left $right $pins_east]
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $banks $column]} {
    check 0 "slice $column holds no bank"
    continue
  }
  set slice [lsort -real -index 2 [dict get $banks $column]]
  set masters [lsort [lmap bank $slice {lindex $bank 1}]]
  check {$masters eq {fakeram7_128x64 fakeram_256x64}} "slice $column holds $masters"
  if {[llength $slice] != 2} {
    continue
  }
  lassign $slice west east
  check {[lindex $west 4] == 1} "west bank [[lindex $west 0] getName] of slice $column faces away from the slice logic"
  check {[lindex $east 4] == 0} "east bank [[lindex $east 0] getName] of slice $column faces away from the slice logic"
  set room [expr {[lindex $east 2] - [lindex $west 3]}]
  check {$room >= $hold_room_min} "slice $column leaves $room um between its banks' pin edges"
}

# Strip above tile row 0, one channel away
set strip_bottom $die_height
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "qrd_tile"} {
    set strip_bottom [expr {min($strip_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
check {$strip_bottom - $row0_top <= $strip_gap_max + $halo_min + 1.0} \
  "strip macros start [expr {$strip_bottom - $row0_top}] um above tile row 0"

# Keep-outs: no standard cell within the halo of a macro
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - [ord::microns_to_dbu $halo_min] + 1 &&
        [$box xMin] < [$keep xMax] + [ord::microns_to_dbu $halo_min] - 1 &&
        [$box yMax] > [$keep yMin] - [ord::microns_to_dbu $halo_min] + 1 &&
        [$box yMin] < [$keep yMax] + [ord::microns_to_dbu $halo_min] - 1} {
      if {[incr crowded] <= 5} {
        puts "  [$inst getName] lies within $halo_min um of [$macro getName]"
      }
    }
  }
}
check {$crowded == 0} "$crowded cells inside macro keep-outs"

# Channels: no M5 supply shape on the track of a tile's north or south pin (nor within the
# layer's minimum spacing of it) in the channels above and below the tiles, where those pins
# cross; and M5 straps of each supply between the pin tracks, so that the rows in each
# channel get their supply from above and not only along their rails from the column gaps.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_spacing [um [$m5 getSpacing]]
set pin_columns {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m5 && ([$box yMax] >= [$tile_master getHeight] || [$box yMin] <= 0)} {
        lappend pin_columns [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set pin_columns [lsort -unique $pin_columns]
check {[llength $pin_columns] > 0} "the tile has no M5 pins on its north or south edge"
set blocked 0
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      for {set row 0} {$row < 4} {incr row} {
        set bottom [expr {[tile_y $row 0] + $tile_size}]
        set top [expr {$bottom + $channel}]
        set overlap [expr {min([um [$box yMax]], $top) - max([um [$box yMin]], $bottom)}]
        if {$overlap <= 0} {
          continue
        }
        for {set column 0} {$column < 4} {incr column} {
          set left [tile_x $row $column]
          if {[um [$box xMax]] <= $left || [um [$box xMin]] >= $left + $tile_size} {
            continue
          }
          if {$overlap >= $channel / 2} {
            dict incr feeds "$row $column [$net getSigType]"
          }
          foreach pin $pin_columns {
            lassign $pin x0 x1
            if {[um [$box xMax]] > $left + $x0 - $m5_spacing && [um [$box xMin]] < $left + $x1 + $m5_spacing} {
              incr blocked
              if {$blocked <= 5} {
                puts "  [$net getName] M5 at x [um [$box xMin]] blocks the pin track at x [expr {$left + $x0}] above tile row $row"
              }
            }
          }
        }
      }
    }
  }
}
check {$blocked == 0} "$blocked M5 supply shapes on the tracks of tile pins in the channels"
set starved 0
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    foreach type {POWER GROUND} {
      if {![dict exists $feeds "$row $column $type"] || [dict get $feeds "$row $column $type"] < 4} {
        incr starved
      }
    }
  }
}
check {$starved == 0} "$starved channel and supply pairs with fewer than 4 M5 straps across the channel"

# Supply: M8 and M9 mesh over the die, pins on M9
foreach layer {M8 M9} {
  set extent {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          dict lappend extent [$net getName] [expr {$layer eq "M8" ? [um [$box getDX]] / $die_width : [um [$box getDY]] / $die_height}]
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set spans [expr {[dict exists $extent $net] ? [dict get $extent $net] : {}}]
    set full 0
    foreach span $spans {
      if {$span >= 0.9} {
        incr full
      }
    }
    check {$full >= 4} "$net has $full straps across the die on $layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check {[[$box getTechLayer] getName] eq $limits_supply} "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
    }
  }
}

# Scan chains
# Each chain is traced from its scan_in pin through buffers, scan flops and tiles to the
# scan_out pin of the same index. Chains 8 to 11 hold the strip's flops, chain 8 those on
# axi_clk and the others those on clk. Chains 0 to 7 are the column loops, each through four
# tiles south and four north.
proc scan_single_input {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![$master isBlock]}]
}

# Scan loads of a net, reached through buffers: {kind object} with kind flop, tile or port
proc scan_loads {net depth} {
  set found {}
  if {$depth > 8 || $net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master getName] eq "qrd_tile" && [regexp {^scan_in_([ns])\[([01])\]$} $pin -> side bit]} {
      lappend found [list tile [list $inst $side $bit]]
    } elseif {[scan_single_input $master] && ![string match SDFH* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set next [[$inst findITerm $pin] getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_trace {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set tiles 0
  for {set step 0} {$step < 20000} {incr step} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      return [list error "[llength $loads] scan loads on net [$net getName] after [llength $flops] flops" $flops $tiles]
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          return [list error "ends on $object" $flops $tiles]
        }
        return [list ok "" $flops $tiles]
      }
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      tile {
        lassign $object inst side bit
        incr tiles
        set out [expr {$side eq "n" ? "scan_out_s" : "scan_out_n"}]
        set net [[$inst findITerm "$out\[$bit\]"] getNet]
      }
    }
  }
  return [list error "does not end" $flops $tiles]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained {}
for {set index 0} {$index < 12} {incr index} {
  lassign [scan_trace $index] status message flops tile_passes
  check {$status eq "ok"} "scan chain $index $message"
  if {$index < 8} {
    check {$tile_passes == 8 && [llength $flops] == 0} "scan chain $index passes $tile_passes tiles and [llength $flops] strip flops"
    continue
  }
  check {$tile_passes == 0 && [llength $flops] > 0} "scan chain $index passes $tile_passes tiles and [llength $flops] strip flops"
  set want [expr {$index == 8 ? "axi_clk" : "clk"}]
  set clocks [lsort -unique [lmap inst $flops {scan_clock_port [$inst findITerm CLK]}]]
  check {$clocks eq $want} "scan chain $index is clocked by [join $clocks {, }], not $want alone"
  foreach inst $flops {
    dict incr chained [$inst getName]
  }
  foreach inst $flops next [lrange $flops 1 end] {
    if {[regexp {^(.*reset_sync)\.stages\\?\[0\\?\]} [$inst getName] -> prefix]} {
      set follows [expr {$next eq "" ? "" : [$next getName]}]
      check {[regexp {reset_sync\.stages\\?\[1\\?\]} $follows] && [string match "$prefix.*" $follows]} \
        "synchronizer stage [$inst getName] in scan chain $index is followed by '$follows', not its second stage"
    }
  }
}
check {[dict size $chained] == $scan_flops} "[dict size $chained] of $scan_flops scan flops are on the strip's chains"
set twice 0
dict for {name count} $chained {
  if {$count > 1} {
    incr twice
  }
}
check {$twice == 0} "$twice scan flops are on more than one chain"

# Pins: sides, layers and slices
proc pin_side {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set sides {}
  if {[um [$box yMax]] >= $die_height - 1e-3} { lappend sides north }
  if {[um [$box yMin]] <= 1e-3} { lappend sides south }
  if {[um [$box xMin]] <= 1e-3} { lappend sides west }
  if {[um [$box xMax]] >= $die_width - 1e-3} { lappend sides east }
  return $sides
}

set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    check 0 "port $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  set want ""
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} { set want north }
  }
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} { set want west }
  }
  check {$want ne ""} "port $name has no side in the floorplan"
  check {$side eq $want} "port $name is on the [join $side /] edge, not $want"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      check {[$layer getName] in $signal_layers} "port $name on [$layer getName]"
      check {($want eq "north" && $direction eq "VERTICAL") || ($want eq "west" && $direction eq "HORIZONTAL")} \
        "port $name on [$layer getName] runs along its edge"
    }
  }
  if {[regexp {^mv[io]_data\[([0-9]+)\]$} $name -> bit]} {
    lassign [slice_span [expr {$bit / 64}]] left right
    set x [um [[$bterm getBBox] xMin]]
    check {$x >= $left && $x <= $right} "port $name at x $x um is not above slice [expr {$bit / 64}]"
  }
  if {$name eq "clk"} {
    set x [um [[$bterm getBBox] xMin]]
    check {abs($x - $die_width / 2) <= 0.01 * $die_width} "clk at x $x um is not at the middle of the north edge"
  }
}

finish
