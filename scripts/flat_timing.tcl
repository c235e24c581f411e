# Flat timing of qrd_top with its 16 tiles read as netlists, one mode and corner a session
# Usage, from the project root:
#   FLAT_TOP=OUT FLAT_TILE=OUT FLAT_MODE=func|shift FLAT_CORNER=SS|TT|FF [FLAT_CHECK=setup|hold] sta -exit scripts/flat_timing.tcl
# OUT is a sign-off run's folder, with layout/final.v and parasitics/CORNER.spef.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail $message
  }
  return $text
}

set top_dir [setting FLAT_TOP]
set tile_dir [setting FLAT_TILE]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS build/checks/flat]
set clocks [setting FLAT_CLOCKS propagated]
sta::set_thread_count [setting FLAT_THREADS 2]

set sdc_files {
  func  constraints/qrd_top.sdc
  shift constraints/qrd_top_scan.sdc
}
if {![dict exists $sdc_files $mode]} {
  fail "mode $mode is neither func nor shift"
}
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

# Inputs
set lib_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The SRAMs have only a typical view, which serves both corners. The SDC
# derates them by 10%.
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

set tile_netlist [file join $tile_dir layout final.v]
set top_netlist [file join $top_dir layout final.v]
set tile_spef [file join $tile_dir parasitics $corner.spef]
set top_spef [file join $top_dir parasitics $corner.spef]
set sdc [setting FLAT_SDC [dict get $sdc_files $mode]]
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc {*}$libraries] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Netlists
# The tile is linked from its netlist and never from its timing view, so
# that its own paths are timed through.
foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
if {[catch {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes qrd_top
} message]} {
  fail "cannot link qrd_top: $message"
}
if {![sta::network_is_linked]} {
  fail "cannot link qrd_top, a module or cell is missing"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == qrd_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] instances of qrd_tile, not 16"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile/*]]} {
    fail "$tile holds no cells"
  }
}
puts "Linked qrd_top and [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances"

# Parasitics
if {[catch {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
} message]} {
  fail "cannot read parasitics: $message"
}

# Constraints
# With clock_tree_built set, the SDC takes its port budgets from the built
# tree, as the sign-off sessions do. Before the tree, the clocks stay ideal.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC's set_load came after the parasitics, and OpenSTA times such a
# load wrongly until they are read again. The loads are on top-level ports.
# This second read would repeat a warning for each disconnected test enable.
# It also drops the tiles' halves of every net across a tile pin, which
# OpenSTA files under the top's net, so the tiles are read again straight
# after it, before any timing is asked for.
suppress_msg 1651
read_spef $top_spef
foreach tile $tiles {
  if {![read_spef -path $tile $tile_spef]} {
    fail "OpenSTA rejected $tile_spef for $tile when read again"
  }
}
unsuppress_msg 1651

# Annotation
# A driver without parasitics must have no load. A load behind a tile port
# that lacks its half of the net is counted apart. With the tiles' SPEF read
# again after the top's, none is left out in either mode (r37: 0 and 0 in
# every session), so any driver left out fails the run.
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]
set listing [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $listing]} {
  fail "cannot read the parasitic annotation report"
}

proc level {name} {
  if {[regexp {^(u_tile_\d\d)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc find_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "annotation report names $name, which is no pin"
  }
  return $pin
}

set unannotated {}
set split 0
set section ""
foreach line [split $listing \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set driver [string map {\\ ""} $name]
    if {$section eq "whole"} {
      set iterator [[find_driver $driver] connected_pin_iterator]
      set loads 0
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
          incr loads
        }
      }
      $iterator finish
      if {$loads} {
        lappend unannotated $driver
      }
    }
  } elseif {[regexp {^  (\S.*)$} $line -> name] && $section eq "partial"} {
    if {[level $driver] ne [level [string map {\\ ""} $name]]} {
      incr split
    } else {
      lappend unannotated $driver
    }
  }
}
set unannotated [lsort -unique $unannotated]
puts "Parasitics: [llength $unannotated] drivers with loads left out, $split loads behind a tile port"
if {[llength $unannotated] > $unannotated_max} {
  fail "[llength $unannotated] drivers lack parasitics for their loads (at most $unannotated_max), such as [lindex $unannotated 0]"
}

# The clock tree check reads the design through this file and stops here.
if {[info exists flat_load_only]} {
  return
}

# Register clocks
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  if {[get_property $pin clocks] eq ""} {
    incr unclocked
  }
}
puts "Registers: [llength $registers], $unclocked without a clock"
if {$unclocked} {
  fail "$unclocked registers have no clock in mode $mode"
}

# Slack
# Setup is judged at SS and hold at FF unless FLAT_CHECK names the check.
set check [setting FLAT_CHECK [dict get {SS setup TT setup FF hold} $corner]]
if {$check ni {setup hold}} {
  fail "FLAT_CHECK is $check, not setup or hold"
}
set path_delay [dict get {setup max hold min} $check]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
set failing [sta::endpoint_violation_count $path_delay]

# Paths across tile boundaries
# A path that passes a tile's port starts or ends outside that tile.
set boundary [get_pins -filter "direction != internal" [lmap tile $tiles {string cat $tile /*}]]
set crossing_worst none
foreach path_end [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$crossing_worst eq "none" || $slack < $crossing_worst} {
    set crossing_worst $slack
  }
}

# Scan enable
# In shift the enable is an input like any other, so every scan flop's and
# clock gate's SE, in the strip and in every tile, must have a timed path
# from scan_en.
set enable_summary ""
if {$mode eq "shift"} {
  set enable_pins [get_pins -hierarchical */SE]
  set enable_timed 0
  set enable_worst none
  set enable_delay 0.0
  set enable_last ""
  foreach path_end [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $path_delay \
                      -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    incr enable_timed
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$enable_worst eq "none" || $slack < $enable_worst} {
      set enable_worst $slack
    }
    set path [$path_end path]
    set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]]
    if {$delay > $enable_delay} {
      set enable_delay $delay
      set enable_last [get_full_name [$path pin]]
    }
  }
  set enable_summary [format "scan enable: %d of %d SE pins timed from scan_en, worst %s slack %s ps, longest delay from the pin %.1f ps at %s" \
    $enable_timed [llength $enable_pins] $check \
    [expr {$enable_worst eq "none" ? "none" : [format %.1f $enable_worst]}] $enable_delay $enable_last]
  puts $enable_summary
}

# Reports
file mkdir $reports
set report [file join $reports ${mode}_${corner}_${check}.rpt]
set handle [open $report w]
puts $handle "Flat $check, mode $mode, corner $corner, $clocks clocks"
puts $handle "Top: $top_netlist $top_spef"
puts $handle "Tile: $tile_netlist $tile_spef"
puts $handle [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
puts $handle "Parasitics: [llength $unannotated] drivers with loads left out, $split loads behind a tile port"
foreach driver $unannotated {
  puts $handle "  $driver"
}
if {$enable_summary ne ""} {
  puts $handle $enable_summary
}
puts $handle "\nWorst endpoints"
close $handle
report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $path_delay -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
set handle [open $report a]
puts $handle "\nWorst endpoints of paths across tile boundaries"
close $handle
report_checks -path_delay $path_delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay $path_delay -through $boundary -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

set summary [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst across tiles %s ps" \
  $mode $corner $check $worst $total $failing \
  [expr {$crossing_worst eq "none" ? "none" : [format %.1f $crossing_worst]}]]
set handle [open [file join $reports ${mode}_${corner}_${check}.txt] w]
puts $handle $summary
if {$enable_summary ne ""} {
  puts $handle $enable_summary
}
close $handle
puts $summary

if {$worst < 0} {
  fail "negative $check slack in mode $mode at $corner"
}
if {$mode eq "shift" && ($enable_timed == 0 || $enable_timed < [llength $enable_pins])} {
  fail "[expr {[llength $enable_pins] - $enable_timed}] of [llength $enable_pins] scan enable pins have no timed path from scan_en in shift"
}
puts "PASS: flat $check timing in mode $mode at $corner"
