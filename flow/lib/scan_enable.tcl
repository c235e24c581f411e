# Scan enable distribution on a placed design

# Rebuild the scan enable's fan-out as a two-level tree by location. The
# placer buffers it as a chain of small buffers, whose delay leaves no room
# for the hold padding that the enable's port budget needs. Every buffer
# behind the port buffer goes, the core is cut into grid x grid bins, each
# bin's enable pins get a leaf buffer at their centroid, and each column of
# leaves gets a branch buffer, which the port buffer drives. Loads that are
# not scan or clock gate enables (the pass-through to the output port) stay
# on the port buffer's net.
proc scan_enable_tree {enable_port grid leaf_master branch_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]

  set port_net [[$block findBTerm $enable_port] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "$enable_port does not drive exactly one port buffer"
  }
  set root [[scan_output_iterm $port_buffer] getNet]

  # Buffers of the present tree and the pins that it feeds
  set buffers {}
  set enables {}
  set others {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set output [scan_output_iterm $inst]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "" &&
          [llength [[$output getNet] getBTerms]] == 0} {
        lappend buffers $inst
        lappend pending [$output getNet]
      } elseif {$pin eq "SE"} {
        lappend enables $iterm
      } elseif {$net eq $root} {
        lappend others $iterm
      } else {
        error "scan enable tree reaches [$inst getName]/$pin"
      }
    }
  }

  foreach inst $buffers {
    set net [[scan_output_iterm $inst] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $enables {
    $iterm disconnect
  }

  # Leaves by bin
  set width [expr {double([$core dx]) / $grid}]
  set height [expr {double([$core dy]) / $grid}]
  set bins {}
  foreach iterm $enables {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set column [expr {min($grid - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set row [expr {min($grid - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    dict lappend bins [list $column $row] [list $iterm $x $y]
  }

  set leaf [$db findMaster $leaf_master]
  set branch [$db findMaster $branch_master]
  set columns {}
  foreach key [lsort [dict keys $bins]] {
    lassign $key column row
    set pins [dict get $bins $key]
    set name "scan_enable_leaf_${column}_${row}"
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach pin $pins {
      [lindex $pin 0] connect $net
      set x [expr {$x + [lindex $pin 1]}]
      set y [expr {$y + [lindex $pin 2]}]
    }
    set x [expr {int($x / [llength $pins])}]
    set y [expr {int($y / [llength $pins])}]
    set inst [scan_place_buffer $leaf ${name}_buffer $x $y]
    [scan_output_iterm $inst] connect $net
    dict lappend columns $column [list $inst $x $y]
  }

  # Branches by column
  dict for {column leaves} $columns {
    set name "scan_enable_branch_$column"
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach item $leaves {
      [scan_input_iterm [lindex $item 0]] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set inst [scan_place_buffer $branch ${name}_buffer [expr {int($x / [llength $leaves])}] \
      [expr {int($y / [llength $leaves])}]]
    [scan_output_iterm $inst] connect $net
    [scan_input_iterm $inst] connect $root
  }

  utl::info FLW 904 "Scan enable tree: [llength $buffers] buffers removed,\
    [dict size $bins] leaves and [dict size $columns] branches for [llength $enables] enable pins,\
    [llength $others] other loads kept."
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_place_buffer {master name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Delay the scan enable tree at its root until the worst hold slack on the
# enable pins reaches margin_ps at the given corner. One chain at the root
# pads every enable pin at once, where the hold repair would buffer each
# leaf. A strong buffer drives the branches, and small delay buffers go in
# ahead of it. The pass-through to the output port stays ahead of the chain.
proc scan_enable_delay {enable_port margin_ps drive_master delay_master corner} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $enable_port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set root [[scan_output_iterm $port_buffer] getNet]
  lassign [$port_buffer getLocation] x y

  set added 0
  while {[set slack [scan_enable_hold_slack $corner]] < $margin_ps} {
    if {$added == 16} {
      utl::warn FLW 905 "Scan enable hold slack is [format %.1f $slack] ps after $added buffers."
      break
    }
    if {$added == 0} {
      set name scan_enable_drive
      set master [[ord::get_db] findMaster $drive_master]
    } else {
      set name "scan_enable_delay_$added"
      set master [[ord::get_db] findMaster $delay_master]
    }
    set net [odb::dbNet_create $block $name]
    foreach iterm [$root getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [regexp {^scan_enable_(branch|drive|delay)} $load]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set inst [scan_place_buffer $master ${name}_buffer $x $y]
    [scan_input_iterm $inst] connect $root
    [scan_output_iterm $inst] connect $net
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 906 "Scan enable: $added buffers at the root, worst hold slack [format %.1f $slack] ps at $corner."
}

proc scan_enable_hold_slack {corner} {
  set paths [find_timing_paths -path_delay min -to [get_pins */SE] -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
