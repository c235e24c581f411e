# Scan chains of the strip: clock domains, chain order and stitching

source [file join [file dirname [info script]] ../lib/scan.tcl]

# Clock port at the root of a flop's clock, through clock gates and buffers
proc top_scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops in bands four rows tall from the north edge, west to east in even
# bands and back in odd ones
proc top_scan_order {flops} {
  set block [ord::get_db_block]
  set top [[$block getDieArea] yMax]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($top - $y) / $band_height}]
    lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap entry $keyed {lindex $entry 0}]
}

# A reset synchronizer's first stage goes straight ahead of its second, so
# that it feeds no other flop and no chain ends on it
proc top_scan_pair_synchronizers {ordered} {
  set firsts {}
  set seconds {}
  foreach inst $ordered {
    if {[regexp {^(.*reset_sync)\.stages\\?\[([01])\\?\]} [$inst getName] -> prefix stage]} {
      dict set [expr {$stage ? "seconds" : "firsts"}] $prefix $inst
    }
  }
  dict for {prefix first} $firsts {
    if {![dict exists $seconds $prefix]} {
      error "scan: $prefix has a first stage on this chain but no second"
    }
    set second [dict get $seconds $prefix]
    set ordered [lsearch -all -inline -not -exact $ordered $first]
    set place [expr {max(1, [lsearch -exact $ordered $second])}]
    set ordered [linsert $ordered $place $first]
    utl::info FLW 914 "Chain keeps [$first getName] right ahead of [$second getName]."
  }
  return $ordered
}

# One chain from an input port through the flops to an output port, with a
# buffer at each pin
proc top_scan_chain {index input_port output_port flops buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]

  set input [$block findBTerm $input_port]
  set buffer [scan_port_buffer $input $master "scan_chain${index}_input_buffer"]
  [$buffer findITerm A] connect [$input getNet]
  set previous [odb::dbNet_create $block "scan_chain${index}_input"]
  [$buffer findITerm Y] connect $previous

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm $output_port]
  set buffer [scan_port_buffer $output $master "scan_chain${index}_output_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [scan_free_output $output "scan_chain${index}_output"]
  utl::info FLW 915 "Chain $index from $input_port to $output_port: [llength $flops] flops."
}

# The strip's scan flops shared out to chains 8 to 11
# The AXI4-Lite block sits at the west end of the strip, above the pins of chain 8, which
# takes the axi_clk flops alone. The core flops are cut into three stripes of equal count,
# west to east, for chains 9 to 11, and a synchronizer whose two stages fall into different
# stripes joins the stripe of its second stage.
proc top_scan_split {} {
  set by_clock {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [top_scan_clock_port $inst] $inst
    }
  }
  foreach port [dict keys $by_clock] {
    if {$port ni {clk axi_clk}} {
      error "scan: [llength [dict get $by_clock $port]] flops have no clock port ($port)"
    }
  }

  set core [lsort -integer -index 1 [lmap inst [dict get $by_clock clk] {list $inst [lindex [$inst getLocation] 0]}]]
  set total [llength $core]
  set stripes {}
  for {set stripe 0} {$stripe < 3} {incr stripe} {
    lappend stripes [lmap entry [lrange $core [expr {$stripe * $total / 3}] [expr {($stripe + 1) * $total / 3 - 1}]] {lindex $entry 0}]
  }
  foreach first [dict get $by_clock clk] {
    if {![regexp {^(.*reset_sync)\.stages\\?\[0\\?\]} [$first getName] -> prefix]} {
      continue
    }
    for {set stripe 0} {$stripe < 3} {incr stripe} {
      foreach inst [lindex $stripes $stripe] {
        if {[regexp {^(.*reset_sync)\.stages\\?\[1\\?\]} [$inst getName] -> other] && $other eq $prefix} {
          set target $stripe
        }
      }
    }
    for {set stripe 0} {$stripe < 3} {incr stripe} {
      set members [lsearch -all -inline -not -exact [lindex $stripes $stripe] $first]
      if {$stripe == $target} {
        lappend members $first
      }
      lset stripes $stripe $members
    }
  }

  set chains [dict create 8 [dict get $by_clock axi_clk]]
  for {set stripe 0} {$stripe < 3} {incr stripe} {
    dict set chains [expr {9 + $stripe}] [lindex $stripes $stripe]
  }
  return $chains
}

# Flops grouped by the clock net that reaches them, groups in bands of the strip and
# flops in bands within each group. After the tree is built, consecutive flops then share a
# clock net, except where the chain moves from one group to the next, so that few shift
# paths see the skew between two branches of the tree.
proc top_scan_order_by_clock {flops} {
  set block [ord::get_db_block]
  set top [[$block getDieArea] yMax]
  set band_height [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set band [expr {($top - $y / [llength $members]) / $band_height}]
    lappend keyed [list $members $band [expr {$band % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered {*}[top_scan_order [lindex $entry 0]]
  }
  return $ordered
}

# Chain the flops again in a new order, between the port buffers of the first stitching.
# Buffers that fed only the old scan connections are removed. The tree builder's dummy
# loads (clkload*) drive nothing either, and they stay.
proc top_scan_restitch {index flops} {
  set block [ord::get_db_block]
  set previous [[[$block findInst "scan_chain${index}_input_buffer"] findITerm Y] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[$block findInst "scan_chain${index}_output_buffer"] findITerm A]
  $output disconnect
  $output connect $previous

  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  utl::info FLW 916 "Chain $index stitched again by clock net: [llength $flops] flops, $removed dead buffers removed."
}
