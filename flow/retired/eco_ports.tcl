# Outside the build and CI. This step runs only with the top's ECO stage of commit
# c2c97af (flow/top/eco.tcl there sources it from flow/top/, and TOP_ECO_PORT_LATE=40 on
# make's command line turns it on). The layouts since then need no such move after
# routing: the top's clock stage and its global-route stage hang each register that its
# own leaf's wire leaves late on a nearer leaf before any wire is routed
# (clock_rehang_registers in flow/top/clock_htree.tcl).
#
# Port registers brought back into the clock window on the routed top
# Sign-off holds every register on a port path within 5% of the period (50.9 ps) of the
# clock's mean arrival at its registers, at every corner (its report gives one mean for
# all port registers of a mode, the same in func and shift). The output port's leaves
# along the north edge take registers that the tree builder and the leaf splits grouped
# by x alone, and a few of them sit well away from their leaf buffer: on run r40
# mvo_addr[7], [8] and [2] were clocked 54.5 ps after the mean at FF in sign-off, and on
# r42's global routes mvo_addr[1] to [4] sat 21 um west of their leaf buffer
# clkbuf_leaf_16, +73.1 ps from the clk registers' mean at SS and +60.8 ps at FF, while the
# same leaf's other registers were at +45 and +37 ps and a leaf of the same clock
# (clk_clone24) stood 8 to 12 um from them.
# Here, on the extracted parasitics, a port register moves when it is more than
# TOP_ECO_PORT_LATE ps (40 served) after the clk registers' mean at SS or at FF and, at that
# corner, more than 10 ps after the mean of its own leaf's registers, so that its lateness
# is its own wire's and not its branch's. It goes to the nearest leaf buffer of its own
# clock (the same source and the same number of inversions) within 25 um whose registers'
# mean arrival is at least 10 ps earlier than the register's own at SS and at FF and at
# most TOP_ECO_PORT_LATE plus 5 ps after the clk registers' mean; each leaf takes at most
# 4 such registers. The moves are planned from one timing and then made; eco.tcl routes
# the nets they change again. The step is off by default (TOP_ECO_PORT_LATE = 0): on r42,
# with TOP_ECO_PORT_LATE = 40 on the extracted parasitics, it moved mvo_addr[1] to [4]
# (+56.1 ps at SS and +48.2 ps at FF) to clk_clone24 (+29.9 and +26.9 ps), but the ECO's
# detailed route of the two clock nets left 734 markers after its first iteration and
# 721 after its second, stopped with DRT-1231 at a pin of an untouched net and began again
# from its first iteration, and the run was stopped there for lack of time.

# Registers at the end of a timed path from a data input or at the start of one to a data
# output, scan ports aside, as the flow's report counts them
proc eco_port_register_pins {clk_pins} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set insts {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 20000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {[get_property $path endpoint] instance} inst]} {
      dict set insts [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 20000 \
                   -endpoint_path_count 64 -unique_paths_to_endpoint] {
    if {![catch {[get_property $path startpoint] instance} inst]} {
      dict set insts [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach pin $clk_pins {
    if {[dict exists $insts [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the top's own clk flops; tiles, SRAMs and clock gates aside
proc eco_clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {"clk" in [lmap domain [get_property $pin clock_domains] {get_name $domain}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree's source net and the number of inversions from it, up through buffers and inverters
proc eco_clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [list [$net getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [list "" $inversions]
    }
    set net $input
  }
  return [list "" $inversions]
}

proc eco_mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / max(1, [llength $values])}]
}

# Planned moves: {iterm net register leaf distance ss ff target_ss target_ff}
proc eco_port_window_moves {late} {
  set clk_pins [eco_clk_register_pins]
  set port_pins [eco_port_register_pins $clk_pins]
  if {![llength $port_pins]} {
    error "eco: no port registers found"
  }
  set mean_ss [eco_mean [lmap pin $clk_pins {get_property $pin arrival_max_rise}]]
  set mean_ff [eco_mean [lmap pin $clk_pins {get_property $pin arrival_min_rise}]]
  set spread_ss [lmap pin $port_pins {expr {[get_property $pin arrival_max_rise] - $mean_ss}}]
  set spread_ff [lmap pin $port_pins {expr {[get_property $pin arrival_min_rise] - $mean_ff}}]
  utl::info FLW 975 [format "%d port registers of %d clk registers: %+.1f to %+.1f ps from their mean (%.1f ps) at SS, %+.1f to %+.1f ps (%.1f ps) at FF." \
    [llength $port_pins] [llength $clk_pins] [tcl::mathfunc::min {*}$spread_ss] [tcl::mathfunc::max {*}$spread_ss] $mean_ss \
    [tcl::mathfunc::min {*}$spread_ff] [tcl::mathfunc::max {*}$spread_ff] $mean_ff]

  # Leaf nets: buffers, H-tree aside, that drive clk registers
  set leaves {}
  foreach pin $clk_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver [eco_net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]
          || [string match clk_htree* [$driver getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      dict set leaves $name [dict create net $net driver $driver \
        x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y] \
        source [eco_clock_source $net] ss {} ff {} taken 0]
    }
    dict with leaves $name {
      lappend ss [get_property $pin arrival_max_rise]
      lappend ff [get_property $pin arrival_min_rise]
    }
  }

  set moves {}
  foreach pin $port_pins {
    set ss [get_property $pin arrival_max_rise]
    set ff [get_property $pin arrival_min_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set own [[$iterm getNet] getName]
    if {![dict exists $leaves $own]} {
      continue
    }
    set own_ss [eco_mean [dict get $leaves $own ss]]
    set own_ff [eco_mean [dict get $leaves $own ff]]
    if {!(($ss - $mean_ss > $late && $ss - $own_ss > 10.0) || ($ff - $mean_ff > $late && $ff - $own_ff > 10.0))} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] rx ry
    set rx [ord::dbu_to_microns $rx]
    set ry [ord::dbu_to_microns $ry]
    set source [dict get $leaves $own source]
    set best ""
    dict for {name leaf} $leaves {
      if {$name eq $own || [dict get $leaf source] ne $source || [dict get $leaf taken] >= 4} {
        continue
      }
      set distance [expr {abs([dict get $leaf x] - $rx) + abs([dict get $leaf y] - $ry)}]
      set leaf_ss [eco_mean [dict get $leaf ss]]
      set leaf_ff [eco_mean [dict get $leaf ff]]
      if {$distance > 25.0 || $leaf_ss > $ss - 10.0 || $leaf_ff > $ff - 10.0
          || $leaf_ss - $mean_ss > $late + 5.0 || $leaf_ff - $mean_ff > $late + 5.0} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $leaf_ss $leaf_ff]
      }
    }
    set label [format "%s: %+.1f ps at SS, %+.1f ps at FF from the clk registers' mean, %+.1f and %+.1f ps from its leaf's" \
      [get_full_name $pin] [expr {$ss - $mean_ss}] [expr {$ff - $mean_ff}] [expr {$ss - $own_ss}] [expr {$ff - $own_ff}]]
    if {$best eq ""} {
      utl::warn FLW 976 "$label; no leaf of its clock within 25 um is early enough."
      continue
    }
    lassign $best distance name leaf_ss leaf_ff
    dict set leaves $name taken [expr {[dict get $leaves $name taken] + 1}]
    set leaf [dict get $leaves $name]
    lappend moves [list $iterm [dict get $leaf net] [get_full_name $pin] [[dict get $leaf driver] getName] \
      $distance [expr {$ss - $mean_ss}] [expr {$ff - $mean_ff}] \
      [expr {$leaf_ss - $mean_ss}] [expr {$leaf_ff - $mean_ff}]]
  }
  return $moves
}

proc eco_port_window_apply {moves} {
  foreach move $moves {
    lassign $move iterm net pin leaf distance ss ff leaf_ss leaf_ff
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 977 [format "%s (%+.1f ps at SS, %+.1f ps at FF) now on %s, %.1f um away, whose registers are at %+.1f and %+.1f ps." \
      $pin $ss $ff $leaf $distance $leaf_ss $leaf_ff]
  }
  utl::info FLW 978 "[llength $moves] port registers moved to an earlier leaf."
}
