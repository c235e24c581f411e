# Insertion delay, skew and tile clock-pin spread over the flat design, one mode and corner a session
# Usage, from the project root, with the inputs of scripts/flat_timing.tcl:
#   FLAT_TOP=OUT FLAT_TILE=OUT FLAT_MODE=func|shift FLAT_CORNER=SS|TT|FF sta -exit scripts/clock_tree_check.tcl

set insertion_limit 595.0
set skew_limit 100.0
set spread_limit 15.0
set macro_slew_limit 60.0

set flat_load_only 1
set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_timing.tcl]

# The arrivals below are read from the search, which a slack query fills.
sta::worst_slack_cmd max

# Arrival of the rising clock edge at a pin, in ps, or "" where none arrives.
# Both clocks rise at time zero, so the arrival is the latency.
proc rising_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![string match "*(clock *" [$path tag]]} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set failures {}
file mkdir $reports
set report [open [file join $reports clock_${mode}_${corner}.txt] w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}
note "Clock tree, mode $mode, corner $corner"

# Registers of each clock
# Arrivals include the SDC's driving cell at the clock port, which stands
# for the core's own clock buffer. Skew is the spread of the late arrivals.
set macros {fakeram_256x64 fakeram7_128x64}
foreach clock {clk axi_clk} {
  if {[rising_arrival [sta::find_pin $clock] max] eq ""} {
    lappend failures "$clock has no arrival at its own port"
    continue
  }
  set arrivals {}
  set missing {}
  set worst_slew {0.0 ""}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set late [rising_arrival $pin max]
    if {$late eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list $late [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    lappend failures "$clock reaches no register"
    continue
  }
  if {[llength $missing]} {
    lappend failures "$clock has no rising edge at [llength $missing] registers, such as [lindex $missing 0]"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set sums {tile 0.0 strip 0.0}
  set counts {tile 0 strip 0}
  foreach entry $arrivals {
    set part [expr {[string match u_tile_* [lindex $entry 1]] ? "tile" : "strip"}]
    dict set sums $part [expr {[dict get $sums $part] + [lindex $entry 0]}]
    dict incr counts $part
  }

  note [format "%s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] $earliest $latest $skew]
  note "  latest $latest_pin"
  note "  earliest $earliest_pin"
  # Reported only: sign-off holds register clock pins to 60 ps at TT
  note [format "  worst register clock-pin slew %.1f ps at %s" {*}$worst_slew]
  foreach part {tile strip} {
    if {[dict get $counts $part]} {
      note [format "  mean over %d %s registers %.1f ps" [dict get $counts $part] $part \
        [expr {[dict get $sums $part] / [dict get $counts $part]}]]
    }
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps, limit %.0f ps" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps, limit %.0f ps" $clock $skew $skew_limit]
  }
}

# Tile clock pins
# A hierarchical pin has no timing node, so the arrival at a tile's clk port
# is read at the cells behind it, over the wire from the top's leaf buffer.
set tile_arrivals {}
foreach tile $tiles {
  set times {}
  set net [get_nets -quiet $tile/clk]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  foreach pin $loads {
    set late [rising_arrival $pin max]
    if {$late ne ""} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    lappend failures "no clock arrival behind $tile/clk"
    continue
  }
  dict set tile_arrivals $tile [tcl::mathfunc::min {*}$times]
  note [format "  %s/clk %.1f ps" $tile [dict get $tile_arrivals $tile]]
}
if {[dict size $tile_arrivals] == [llength $tiles]} {
  set values [dict values $tile_arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  note [format "Tile clock pins: %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread]
  if {$spread > $spread_limit} {
    lappend failures [format "tile clock pins spread %.1f ps, plan %.0f ps" $spread $spread_limit]
  }
}

# SRAM clock pins
# Each bank's clock pin must see a clock edge and a slew within the clock-pin limit
# that sign-off applies to registers at TT, here at every corner.
set macro_pins {}
foreach pin [get_pins -quiet -hierarchical */clk] {
  if {[[[$pin instance] cell] name] in $macros} {
    lappend macro_pins $pin
  }
}
if {[llength $macro_pins] != 8} {
  lappend failures "[llength $macro_pins] SRAM clock pins found, 8 expected"
}
foreach pin $macro_pins {
  set late [rising_arrival $pin max]
  set slew [get_property $pin slew_max]
  if {$late eq ""} {
    lappend failures "no clock arrival at [get_full_name $pin]"
    continue
  }
  note [format "  %s %.1f ps, slew %.1f ps" [get_full_name $pin] $late $slew]
  if {$slew > $macro_slew_limit} {
    lappend failures [format "%s slew %.1f ps, limit %.0f ps" [get_full_name $pin] $slew $macro_slew_limit]
  }
}

foreach failure $failures {
  note "FAIL: $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
puts "PASS: clock tree in mode $mode at $corner"
