# Scan chains of the strip, stitched by clock and location after global placement

source [file join [file dirname [info script]] ../lib/scan.tcl]

# Clock port at the root of a flop's clock, through clock gates and buffers
proc top_scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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
    utl::info FLW 911 "Chain keeps [$first getName] right ahead of [$second getName]."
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
  utl::info FLW 912 "Chain $index from $input_port to $output_port: [llength $flops] flops."
}

# Scan flops by clock
set block [ord::get_db_block]
set by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [top_scan_clock_port $inst] $inst
  }
}
foreach port [dict keys $by_clock] {
  if {$port ni {clk axi_clk}} {
    error "scan: [llength [dict get $by_clock $port]] flops have no clock port ($port)"
  }
}

# The AXI4-Lite block sits at the west end of the strip, above the pins of
# chain 8, which takes the axi_clk flops alone. The core flops are cut into
# three stripes of equal count, west to east, for chains 9 to 11.
set buffer_master BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
top_scan_chain 8 {scan_in[8]} {scan_out[8]} \
  [top_scan_pair_synchronizers [top_scan_order [dict get $by_clock axi_clk]]] $buffer_master

set core [lsort -integer -index 1 [lmap inst [dict get $by_clock clk] {list $inst [lindex [$inst getLocation] 0]}]]
set total [llength $core]
set stripes {}
for {set stripe 0} {$stripe < 3} {incr stripe} {
  lappend stripes [lmap entry [lrange $core [expr {$stripe * $total / 3}] [expr {($stripe + 1) * $total / 3 - 1}]] {lindex $entry 0}]
}

# A synchronizer whose two stages fall into different stripes joins the
# stripe of its second stage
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

for {set stripe 0} {$stripe < 3} {incr stripe} {
  set chain [expr {9 + $stripe}]
  top_scan_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [top_scan_pair_synchronizers [top_scan_order [lindex $stripes $stripe]]] $buffer_master
}

global_connect
estimate_parasitics -placement
