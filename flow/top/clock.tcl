# After the tree builder: H-tree to the tiles, balancing, SRAM taps, then timing repair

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
lassign [clock_htree $sizes] port_buffer trunk

# The long H-tree nets get twice the width and spacing, which halves their resistance and
# keeps the tree's wires clear of coupling. The leaf nets are a few microns long.
create_ndr -name clk_htree_rule -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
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
clock_trim clk 25.0 BUFx4f_ASAP7_75t_L -placement
clock_balance -placement
set strip_pins [clock_register_pins clk]
set axi_pins [clock_register_pins axi_clk]
set tile_pins [get_pins u_tile_*/clk]

# SRAM taps
# Each SRAM's clock pin joins the register tree at the nearby buffer whose output leads the
# strip's flops by about the SRAM's hold time at FF, so that the write data needs few hold
# buffers while the read data keeps its setup margin.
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
  lappend taps [list $inst $output [get_property $pin arrival_min_rise]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_128x64}} {
    continue
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  foreach candidate $taps {
    lassign $candidate tap output arrival
    lassign [$tap getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $output $arrival $distance]
    }
  }
  lassign $best cost output arrival distance
  [$inst findITerm clk] connect $output
  utl::info FLW 924 [format "%s clock on %s, %.1f ps at FF (aim %.1f), %.1f um away." \
    [$inst getName] [$output getName] $arrival $target $distance]
}
estimate_parasitics -placement

# Port budgets follow the built tree
set ::clock_tree_built 1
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
