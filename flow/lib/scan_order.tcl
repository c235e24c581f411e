# Scan chains ordered by clock leaf after the tree

source [file join [file dirname [info script]] scan_enable.tcl]

# Flops of one chain, from its input buffer to its output buffer
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set input [$block findInst "scan_chain${index}_input_buffer"]
  set output [$block findInst "scan_chain${index}_output_buffer"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: chain $index has no port buffers"
  }
  set net [[$input findITerm Y] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [scan_chain_loads $net] {
      if {[$iterm getInst] eq $output} {
        return $flops
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength $flops] > 100000} {
      error "scan: chain $index breaks after [llength $flops] flops at net [$net getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Loads of a net, through the buffers that repair has put on it
proc scan_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [scan_output_iterm $inst]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "" && [$output getNet] ne "NULL" &&
        ![string match scan_chain* [$inst getName]]} {
      dict set ::scan_order_buffers [$inst getName] 1
      lappend loads {*}[scan_chain_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Chain the flops of each chain again once the clock tree is built, grouped by the leaf
# net that clocks them. Stitched by location alone, consecutive flops often hang on
# different leaves, and each such shift path sees the skew between two branches of the
# tree. Groups follow each other in bands of band_rows rows in the chain's direction, and
# the flops of a group in bands four rows tall. Buffers left driving nothing are removed.
proc scan_restitch_by_clock {chain_count band_rows} {
  set block [ord::get_db_block]
  set ::scan_order_buffers {}
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [scan_chain_flops $index]
    set input [$block findInst "scan_chain${index}_input_buffer"]
    lassign [$input getLocation] pin_x pin_y
    set southbound [expr {$pin_y > ([$die yMin] + [$die yMax]) / 2}]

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
      set y [expr {$y / [llength $members]}]
      set band [scan_band $y $southbound [expr {$band_rows * $row_height}]]
      lappend keyed [list [scan_snake $members $southbound [expr {4 * $row_height}]] $band \
        [expr {$band % 2 ? -$x : $x}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered {*}[lindex $entry 0]
    }

    set previous [[$input findITerm Y] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [[$block findInst "scan_chain${index}_output_buffer"] findITerm A]
    $output disconnect
    $output connect $previous
    utl::info FLW 907 "Chain $index stitched again by clock net: [llength $ordered] flops in\
      [dict size $groups] groups."
  }

  # Only buffers that stood on the old scan connections are candidates. The tree
  # builder's dummy loads also drive nothing, and they stay.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach name [dict keys $::scan_order_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[scan_output_iterm $inst] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      dict unset ::scan_order_buffers $name
      incr removed
      set found 1
    }
  }
  utl::info FLW 908 "Scan restitch removed $removed buffers that drove nothing."
}

proc scan_band {y southbound height} {
  set die [[ord::get_db_block] getDieArea]
  if {$southbound} {
    return [expr {([$die yMax] - $y) / $height}]
  }
  return [expr {($y - [$die yMin]) / $height}]
}

# Flops in bands, west to east in even bands and back in odd ones
proc scan_snake {flops southbound height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [scan_band $y $southbound $height]
    lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}
