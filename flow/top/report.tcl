# Timing of one stage's database: setup at SS, hold at FF, in functional mode

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage] && ![catch {estimate_parasitics -global_routing}]} {
  puts "qrd report: parasitics from the global routes"
} else {
  estimate_parasitics -placement
}

set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "qrd report: $cells standard cells without taps, $macros macros"

foreach {corner check} {slow max fast min slow min fast max} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "qrd report: %s %s WNS %.1f ps TNS %.1f ps" $label $corner \
    [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
}

puts "\nqrd report: worst setup paths at SS"
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -format end
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1

puts "\nqrd report: worst hold paths at FF"
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format end
report_checks -corner fast -path_delay min -sort_by_slack -digits 1

puts "\nqrd report: constraint check"
check_setup -verbose

# Clock trees after the H-tree: tile clock pins, the tiles' flops through the tile's own
# latency, and the strip's flops of each clock
if {[get_cells -quiet clk_port_buffer] ne ""} {
  source [file join [file dirname [info script]] clock_htree.tcl]
  set tile_pins [get_pins u_tile_*/clk]
  foreach side {max min} corner {SS FF} {
    set tile_flops [expr {[clock_mean $tile_pins $side] + [clock_tile_insertion $side]}]
    puts [format "qrd report: clock %s tile pins %.1f ps mean, %.1f ps spread, tile flops %.1f ps" \
      $corner [clock_mean $tile_pins $side] [clock_spread $tile_pins $side] $tile_flops]
    foreach clock {clk axi_clk} {
      set pins [clock_register_pins $clock]
      puts [format "qrd report: clock %s %s flops %.1f ps mean, %.1f ps spread" \
        $corner $clock [clock_mean $pins $side] [clock_spread $pins $side]]
    }
  }
}

# Registers on port paths against the clk registers' mean, the window that sign-off holds
# to 5% of the period (at its own corners, on extracted parasitics; this is the stage's
# estimate). Port registers: clk registers at the end of a timed path from a non-clock
# input or at the start of one to an output, scan ports aside. The flow's constraints time
# scan_en to every scan flop, and sign-off's func mode holds the scan ports, so with them
# counted the window line covered 5,619 registers (run r41) where sign-off counts 637.
if {[get_cells -quiet clk_port_buffer] ne ""} {
  set clk_pins [clock_register_pins clk]
  set port_insts {}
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
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 20000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # An output port as the end (a path through the strip) names no register.
    if {![catch {[get_property $path endpoint] instance} inst]} {
      dict set port_insts [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 20000 \
                   -endpoint_path_count 64 -unique_paths_to_endpoint] {
    if {![catch {[get_property $path startpoint] instance} inst]} {
      dict set port_insts [get_full_name $inst] 1
    }
  }
  set port_pins {}
  foreach pin $clk_pins {
    if {[dict exists $port_insts [get_full_name [$pin instance]]]} {
      lappend port_pins $pin
    }
  }
  set window [expr {0.05 * [get_property [get_clocks clk] period]}]
  foreach side {max min} corner {SS FF} {
    set mean [clock_mean $clk_pins $side]
    set offsets [lmap pin $port_pins {expr {[get_property $pin arrival_${side}_rise] - $mean}}]
    if {![llength $offsets]} {
      error "qrd report: no port registers found"
    }
    set late [lindex [lsort -real $offsets] end]
    set worst ""
    foreach pin $port_pins offset $offsets {
      if {$offset == $late} {
        set worst [get_full_name $pin]
      }
    }
    puts [format "qrd report: clock %s port registers %d, %+.1f to %+.1f ps from the clk registers' mean (window %.1f), latest %s" \
      $corner [llength $port_pins] [tcl::mathfunc::min {*}$offsets] $late $window $worst]
  }
}
