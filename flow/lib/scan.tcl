# Scan insertion by database edits on ASAP7

# Replace each DFFHQN flop by the SDFH flop of the same size and Vt. The two
# differ in pin count, so each instance is rebuilt under its own name. SE
# joins the scan enable net, and SI takes the flop's own output until the
# chains are stitched.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
  }

  utl::info FLW 901 "Swapped [llength $flops] flops for scan flops."
  return [llength $flops]
}

# A buffer between a port and the chain, placed at the pin
proc scan_port_buffer {bterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Detach an output port from its tie cell and give it a net of its own
proc scan_free_output {bterm name} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create $block $name]
  $bterm connect $net

  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old
    }
  }
  return $net
}

# Stitch the scan flops into chains by location. Each chain is a list
# {input_port output_port}, and the flops are split into as many vertical
# stripes of equal count as there are chains, the chains taking the stripes
# in the order of their pins from west to east. A chain whose input pin is
# on the north edge runs south, snaking through bands four rows tall.
proc scan_stitch_chains {chains buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $buffer_master]
  set die [$block getDieArea]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]

  set ranked {}
  foreach chain $chains {
    set box [[$block findBTerm [lindex $chain 0]] getBBox]
    lappend ranked [list $chain [$box xMin] [$box yMin]]
  }
  set ranked [lsort -integer -index 1 $ranked]

  set count [llength $ranked]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $ranked $k] chain pin_x pin_y
    lassign $chain input_port output_port
    set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set southbound [expr {$pin_y > ([$die yMin] + [$die yMax]) / 2}]

    set ordered {}
    foreach flop $stripe {
      lassign $flop inst x y
      if {$southbound} {
        set band [expr {([$die yMax] - $y) / $band_height}]
      } else {
        set band [expr {($y - [$die yMin]) / $band_height}]
      }
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $inst $band $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set input [$block findBTerm $input_port]
    set buffer [scan_port_buffer $input $master "scan_chain${k}_input_buffer"]
    [$buffer findITerm A] connect [$input getNet]
    set previous [odb::dbNet_create $block "scan_chain${k}_input"]
    [$buffer findITerm Y] connect $previous

    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set output [$block findBTerm $output_port]
    set buffer [scan_port_buffer $output $master "scan_chain${k}_output_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [scan_free_output $output "scan_chain${k}_output"]

    utl::info FLW 902 "Chain $k from $input_port to $output_port: [llength $ordered] flops."
  }
}
