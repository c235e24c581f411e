# Floorplan and scan targets of the placed tile and of the flow's settings
# Usage: make tile-checks, which runs it in the flow's environment

# The placed tile may sit up to five points under the target, which the
# clock tree and the hold buffers fill later, and never above it.
set target_utilization 58.0
set utilization_below 5.0
set top_layer M6
set north_south_layer M5
set east_west_layer M4

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Sides and layers of every port, by name
set pin_rules {
  clk            N
  rst_in         N
  rst_out        S
  scan_en_in     N
  scan_en_out    S
  row_in_*       N
  row_out_*      S
  res_out_*      N
  res_in_*       S
  scan_in_n*     N
  scan_out_n*    N
  scan_in_s*     S
  scan_out_s*    S
  rot_in_w_*     W
  rot_out_w_*    W
  rot_in_e_*     E
  rot_out_e_*    E
  diagonal       W
}

# Partners at the same coordinate on facing edges
set partner_rules {
  row_in_     row_out_
  res_out_    res_in_
  rst_in      rst_out
  scan_en_in  scan_en_out
  scan_in_n   scan_out_s
  scan_out_n  scan_in_s
  rot_in_w_   rot_out_e_
  rot_out_w_  rot_in_e_
}

set chains {
  {scan_in_n[0] scan_out_s[0]}
  {scan_in_s[0] scan_out_n[0]}
  {scan_in_n[1] scan_out_s[1]}
  {scan_in_s[1] scan_out_n[1]}
}

# Flow settings
if {$::env(TILE_UTILIZATION) != $target_utilization} {
  fail "TILE_UTILIZATION is $::env(TILE_UTILIZATION), not $target_utilization"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}
if {$::env(TILE_PIN_LAYER_NS) ne $north_south_layer || $::env(TILE_PIN_LAYER_EW) ne $east_west_layer} {
  fail "pin layers are $::env(TILE_PIN_LAYER_NS) and $::env(TILE_PIN_LAYER_EW)"
}
lassign $::env(DIE_AREA) x0 y0 x1 y1
if {$x1 - $x0 != $y1 - $y0} {
  fail "DIE_AREA $::env(DIE_AREA) is not square"
}

read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Outline
if {[$die dx] != [$die dy]} {
  fail "die is [expr {double([$die dx]) / $dbu}] by [expr {double([$die dy]) / $dbu}] um"
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
puts [format "Utilization %.1f%% (target %.0f%%)" $utilization $target_utilization]
if {$utilization > $target_utilization || $utilization < $target_utilization - $utilization_below} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization \
    [expr {$target_utilization - $utilization_below}] $target_utilization]
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# Macros: inside the core, upright or mirrored, on no other macro
puts "Macros: [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins: side, layer and position
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side N
  } elseif {[$box yMin] == [$die yMin]} {
    set side S
  } elseif {[$box xMin] == [$die xMin]} {
    set side W
  } elseif {[$box xMax] == [$die xMax]} {
    set side E
  } else {
    set side none
  }
  dict set pins $name [list $side $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $box]

  set expected ""
  foreach {pattern rule_side} $pin_rules {
    if {[string match $pattern $name]} {
      set expected $rule_side
      break
    }
  }
  if {$expected eq ""} {
    fail "$name has no planned side"
  } elseif {$side ne $expected} {
    fail "$name is on side $side, not $expected"
  }
  set expected_layer [expr {$side in {N S} ? $north_south_layer : $east_west_layer}]
  if {$layer ne $expected_layer} {
    fail "$name is on $layer, not $expected_layer"
  }
}

dict for {name pin} $pins {
  foreach {from to} $partner_rules {
    if {[string first $from $name] != 0} continue
    set partner [string map [list $from $to] $name]
    if {![dict exists $pins $partner]} {
      fail "$name has no partner $partner"
      continue
    }
    set other [dict get $pins $partner]
    set axis [expr {[lindex $pin 0] in {N S} ? 2 : 3}]
    if {[lindex $pin $axis] != [lindex $other $axis]} {
      fail "$name and $partner are [expr {abs([lindex $pin $axis] - [lindex $other $axis]) / double($dbu)}] um apart"
    }
  }
}

set clock_offset [expr {abs([lindex [dict get $pins clk] 2] - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
if {$clock_offset > 0.1} {
  fail "clk is $clock_offset um from the middle of the north edge"
}

set names [dict keys $pins]
for {set i 0} {$i < [llength $names]} {incr i} {
  set a [lindex [dict get $pins [lindex $names $i]] 4]
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set b [lindex [dict get $pins [lindex $names $j]] 4]
    if {[$a getTechLayer] eq [$b getTechLayer] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "pins [lindex $names $i] and [lindex $names $j] overlap"
    }
  }
}

# Straps: none above the top layer, and no north or south pin in line with an M5 strap
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [$layer getName]"
      }
      if {[$layer getName] eq $north_south_layer} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
puts "M5 strap shapes: [llength $straps]"
if {![llength $straps]} {
  fail "no $north_south_layer straps found"
}
dict for {name pin} $pins {
  if {[lindex $pin 0] ni {N S}} continue
  set box [lindex $pin 4]
  foreach strap $straps {
    if {[$box xMin] < [lindex $strap 1] && [lindex $strap 0] < [$box xMax]} {
      fail "$name lies in line with an M5 strap"
      break
    }
  }
}

# Scan: every register is a scan flop on a chain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    if {![string match SDFH* $master]} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
    dict set flops [$inst getName] 0
  }
}
puts "Registers: [dict size $flops]"
if {![dict size $flops]} {
  fail "no registers found"
}

# Scan inputs and the chain's output port behind a net, through buffers
# and inverters
proc chain_loads {net output} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet] $output]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $output} {
      lappend found $bterm
    }
  }
  return $found
}

set chained 0
foreach chain $chains {
  lassign $chain input output
  set net [[$block findBTerm $input] getNet]
  set length 0
  while 1 {
    set next [chain_loads $net $output]
    if {[llength $next] != 1} {
      fail "chain from $input forks or breaks after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      break
    }
    set name [$next getName]
    if {[dict get $flops $name]} {
      fail "chain from $input meets $name a second time"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "Chain $input to $output: $length flops"
  incr chained $length
}
if {$chained != [dict size $flops]} {
  fail "[expr {[dict size $flops] - $chained}] registers are on no chain"
}

# Scan enable reaches every scan flop through buffers
set enabled [dict create]
proc enable_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[enable_loads [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set reached 0
foreach name [enable_loads [[$block findBTerm scan_en_in] getNet]] {
  if {[dict exists $flops $name]} {
    incr reached
  }
}
if {$reached != [dict size $flops]} {
  fail "scan_en_in reaches $reached of [dict size $flops] scan flops"
}

if {$failures} {
  puts "FAIL: $failures floorplan or scan targets missed"
  exit 1
}
puts "PASS: floorplan and scan targets met"
