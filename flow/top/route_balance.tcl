# Clock trees balanced again on global routes, ahead of the flow's own global route and repair
# The placement estimate takes every clock wire for M5. Routed, the H-tree's long nets run
# higher and faster (tile pins 303 ps at SS against 374 estimated), and the strip's tree
# slower (633 ps against 612), which left the strip 87 ps behind the tiles.

source [file join [file dirname [info script]] clock_htree.tcl]

# Long branch nets of the strip's trees on a rule of their own
# The tree builder's upper levels on the output port's gated clock drive leaf buffers
# spread along the north edge, where that port's registers sit by their pins. On run r40
# clkbuf_1_1_1_u_output_port.port_clk drove 11 leaf buffers over 165 um; its farthest
# leaf, 71 um away, saw 211 ps of slew and 71 ps of wire delay at FF, and the three
# output port registers behind it were clocked 54.5 ps after the port registers' mean at
# FF in sign-off (5% of the period, 50.9 ps, allowed), though the placement estimate had
# put them within it. Each clock net of the strip that drives only buffers, inverters and
# clock gates, and whose pins span a half perimeter of more than 60 um, takes
# clk_branch_rule: three times the minimum width on M6 and M7 and twice the spacing on M4
# to M7, which keeps its wires clear of coupling on every layer and cuts their resistance
# where they run high; a net with a rule of its own keeps it.
# Every routing layer of the kit is rectangle-only. Run r41 gave these nets the H-tree's
# rule, three times the minimum width on M4 and M5 as well, and its detailed routing still
# had 105 rectangle-only markers on M4 and M5 after four iterations. The same nets routed
# alone on r41's global routes (with the H-tree's nets and the tree builder's spacing
# rules) kept 12 after seven, all at the output pins of their BUFx16f drivers, where a wide
# M4 or M5 wire meets the pin's narrow stack; the H-tree's nets, whose ends are BUFx24
# pins, routed clean.
proc route_wide_branches {span} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clk_branch_rule] eq "NULL"} {
    create_ndr -name clk_branch_rule -width {M6 0.096 M7 0.096} \
      -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver eq "" || [string match clk_htree* [$driver getName]] || [$driver getName] eq "clk_port_buffer"} {
      continue
    }
    set loads [clock_loads $net]
    if {![llength $loads]} {
      continue
    }
    set branch 1
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        set branch 0
        break
      }
    }
    if {!$branch} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [ord::dbu_to_microns [$box xMin]]
      lappend ys [ord::dbu_to_microns [$box yMin]]
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span} {
      continue
    }
    assign_ndr -ndr clk_branch_rule -net [$net getName]
    incr count
    utl::info FLW 966 [format "%s: %d loads over %.1f um, on clk_branch_rule." [$net getName] [llength $loads] $extent]
  }
  utl::info FLW 967 "$count long branch nets of the strip's trees on clk_branch_rule."
}
route_wide_branches 60.0

clock_trim clk 25.0 $::env(TOP_CLOCK_TRIM) -global_routing
clock_split_leaves clk 60.0 40.0 16 $::env(TOP_CLOCK_TRIM)
clock_balance -global_routing
detailed_placement

# Back to placement parasitics: the flow's repair stops on parasitics from an earlier
# global route (EST-0104) once the flow has routed again.
estimate_parasitics -placement
