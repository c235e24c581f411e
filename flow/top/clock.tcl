# After the tree builder: H-tree to the tiles, balancing, SRAM leaf drivers, then timing repair

source [file join [file dirname [info script]] clock_htree.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Scan chains again, now by clock net
# Stitched by location alone, 3,600 of the shift paths missed hold across branches of the
# tree and took 7,300 hold buffers.
dict for {index flops} [top_scan_split] {
  top_scan_restitch $index [top_scan_pair_synchronizers [top_scan_order_by_clock $flops]]
}

# H-tree
set sizes [dict create port BUFx24_ASAP7_75t_SL trunk BUFx24_ASAP7_75t_SL root BUFx24_ASAP7_75t_SL \
  branch BUFx24_ASAP7_75t_SL split BUFx24_ASAP7_75t_SL leaf $::env(TOP_HTREE_LEAF)]
clock_htree $sizes

# The long H-tree nets get three times the minimum width, which cuts their resistance, and
# twice the spacing, which keeps the tree's wires clear of coupling. The deck forbids even
# multiples of the minimum width (M4.W.3 to M7.W.3): run r11's twice-width rule left 14
# width markers on M4 and M5. The leaf nets are a few microns long.
create_ndr -name clk_htree_rule -width {M4 0.072 M5 0.072 M6 0.096 M7 0.096} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach inst [clock_htree_insts] {
  if {![string match clk_htree_leaf* [$inst getName]]} {
    assign_ndr -ndr clk_htree_rule -net [[clock_output_net $inst] getName]
  }
}

detailed_placement
foreach inst [clock_htree_insts] {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Skew within the strip's tree, then strip, tiles and AXI flops to one latency
# A trim buffer takes all the loads of its leaf net. BUFx4f gave 68.7 ps of clock-pin slew
# at TT on run r10 (60 ps at most), so the trims are BUFx6f.
clock_trim clk 25.0 $::env(TOP_CLOCK_TRIM) -placement
clock_split_leaves clk 60.0 40.0 16 $::env(TOP_CLOCK_TRIM)
clock_rehang_leaves clk 40.0 10.0
clock_rehang_registers {clk axi_clk} 15.0 10.0 -placement
clock_balance -placement
set strip_pins [clock_register_pins clk]
set axi_pins [clock_register_pins axi_clk]
set tile_pins [get_pins u_tile_*/clk]

# SRAM leaf drivers
# Each SRAM's clock pin joins the register tree through a copy of the nearby buffer whose
# output leads the strip's flops by about the SRAM's hold time at FF, so that the write data
# needs few hold buffers while the read data keeps its setup margin.
# A tap must carry the free-running clock. A clock gate's output keeps the clock's domain
# in timing, so each candidate is traced back through the tree's buffers and inverters,
# and a candidate behind any other cell (a clock gate) is left out. On run r10, whose
# taps were chosen by domain alone, input bank 0's SRAM was clocked by the output port's
# gated clock, and the gate-level simulation failed from the first result.
proc clock_tap_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    if {[llength [$input getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set lead $::env(TOP_SRAM_CLOCK_LEAD_PS)
set target [expr {[clock_mean $strip_pins min] - $lead}]
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  if {[string match clk_htree* $name] || [string match *_delay* $name]} {
    continue
  }
  set output [clock_output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == output"]
  if {"clk" ni [lmap domain [get_property $pin clock_domains] {get_name $domain}]} {
    continue
  }
  if {![clock_tap_ungated $inst]} {
    continue
  }
  lappend taps [list $inst $output [get_property $pin arrival_min_rise]]
}
# Each SRAM gets a leaf driver of its own beside its clock pin: a copy of the chosen tap,
# on the tap's input net, so that the SRAM keeps the tap's arrival. On run r13 input bank
# 3's clock pin hung on a tap 103 um away and saw 182 ps of slew at SS.
set sram_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_128x64}} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best ""
  foreach candidate $taps {
    lassign $candidate tap output arrival
    lassign [$tap getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tap $arrival $distance]
    }
  }
  lassign $best cost tap arrival distance

  # Leaf beside the pin, on the side away from the macro, clear of its 1.08 um row halo
  set macro_box [$inst getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set macro_x [ord::dbu_to_microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]
  set side [expr {$pin_x < $macro_x ? -1 : 1}]
  set x [expr {$pin_x + $side * 2.6}]
  set leaf [clock_buffer [clock_tap_name clk_sram_leaf] [[$tap getMaster] getName] $x $pin_y \
    [[$tap findITerm A] getNet]]
  $clock_pin connect [clock_output_net $leaf]
  incr sram_leaves
  utl::info FLW 924 [format "%s clock from %s, a copy of %s (%.1f ps at FF, aim %.1f, %.1f um away)." \
    [$inst getName] [$leaf getName] [$tap getName] $arrival $target $distance]
}
if {$sram_leaves != 8} {
  utl::error FLW 927 "$sram_leaves SRAM clock leaves built, 8 expected."
}
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree
set ::clock_tree_built 1

# The flow's constraints again, now that port budgets follow the tree. They carry the resets'
# shift-mode hold (flow.sdc).
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

# Clock summary
foreach side {max min} corner {SS FF} {
  utl::info FLW 925 [format "%s: tile clock pins %.1f ps mean, %.1f ps spread; strip flops %.1f ps, AXI flops %.1f ps." \
    $corner [clock_mean $tile_pins $side] [clock_spread $tile_pins $side] \
    [clock_mean $strip_pins $side] [clock_mean $axi_pins $side]]
}
