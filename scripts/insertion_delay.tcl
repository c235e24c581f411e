# Clock insertion delay over both levels read flat, one mode and corner a session
# Usage, from the project root:
#   INSERTION_MODE=func|shift INSERTION_CORNER=SS|TT|FF INSERTION_TOP_NETLIST=V INSERTION_TOP_SPEF=SPEF
#   INSERTION_TILE_NETLIST=V INSERTION_TILE_SPEF=SPEF INSERTION_OUT=DIR sta -exit scripts/insertion_delay.tcl
# INSERTION_TABLE=1 with INSERTION_OUT alone joins the sessions' results into one table.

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

set out_dir [setting INSERTION_OUT]
set modes {func shift}
set corners {SS TT FF}
set columns {mode corner clock sinks count min_ps mean_ps max_ps skew_ps}
set required {{clk registers} {clk tiles} {clk strip} {clk srams} {clk reference} {axi_clk registers} {axi_clk reference}}

# Table of every session
if {[setting INSERTION_TABLE 0]} {
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set part [file join $out_dir insertion_${mode}_${corner}.csv]
      if {![file readable $part]} {
        fail "no result of mode $mode at $corner ($part)"
      }
      set handle [open $part]
      set lines [split [string trim [read $handle]] \n]
      close $handle
      if {[lindex $lines 0] ne [join $columns ,]} {
        fail "$part does not start with the header [join $columns ,]"
      }
      set found {}
      foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $columns] || [lrange $fields 0 1] ne [list $mode $corner] ||
            ![string is integer -strict [lindex $fields 4]] || [lindex $fields 4] < 1} {
          fail "unreadable or empty row in $part: $line"
        }
        foreach field [lrange $fields 5 end] {
          if {![string is double -strict $field]} {
            fail "unreadable figure in $part: $line"
          }
        }
        lappend found [lrange $fields 2 3]
        lappend rows $fields
      }
      if {[lsort $found] ne [lsort $required]} {
        fail "$part holds [join $found {, }], not one row each for [join $required {, }]"
      }
    }
  }

  set csv [open [file join $out_dir insertion_delay.csv] w]
  puts $csv [join $columns ,]
  foreach row $rows {
    puts $csv [join $row ,]
  }
  close $csv

  set text [open [file join $out_dir insertion_delay.txt] w]
  set format "%-6s %-6s %-8s %-9s %7s %8s %8s %8s %8s"
  puts $text [format $format Mode Corner Clock Sinks Count "Min ps" "Mean ps" "Max ps" "Skew ps"]
  foreach row $rows {
    puts $text [format $format {*}$row]
  }
  close $text
  puts "Wrote [file join $out_dir insertion_delay.txt] and insertion_delay.csv, [llength $rows] rows"
  exit 0
}

set mode [setting INSERTION_MODE]
set corner [setting INSERTION_CORNER]
set top_netlist [setting INSERTION_TOP_NETLIST]
set top_spef [setting INSERTION_TOP_SPEF]
set tile_netlist [setting INSERTION_TILE_NETLIST]
set tile_spef [setting INSERTION_TILE_SPEF]
sta::set_thread_count [setting INSERTION_THREADS 2]

set sdc_files {
  func  constraints/qrd_top.sdc
  shift constraints/qrd_top_scan.sdc
}
if {$mode ni $modes} {
  fail "mode $mode is neither func nor shift"
}
if {$corner ni $corners} {
  fail "corner $corner is not one of $corners"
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

# The SRAMs have only a typical view, which serves every corner.
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

set sdc [dict get $sdc_files $mode]
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc {*}$libraries] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# OpenSTA reads a SPEF cut short without a word and annotates the nets it
# got, so each file must end on the *END of its last net.
foreach file [list $tile_spef $top_spef] {
  set handle [open $file]
  seek $handle [expr {max(0, [file size $file] - 256)}]
  set tail [string trim [read $handle]]
  close $handle
  if {[lindex [split $tail \n] end] ne "*END"} {
    fail "$file does not end on *END, so it is cut short"
  }
}

# Netlists, read flat as the flat timing check reads them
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
set macro_cells {fakeram_256x64 fakeram7_128x64}
set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAM macros, not 8"
}
puts "Linked qrd_top, [llength $tiles] tiles and [llength $srams] SRAMs"

# Parasitics
if {[catch {
  if {![read_spef $top_spef]} {
    error "OpenSTA rejected $top_spef"
  }
  foreach tile $tiles {
    if {![read_spef -path $tile $tile_spef]} {
      error "OpenSTA rejected $tile_spef for $tile"
    }
  }
} message]} {
  fail "cannot read parasitics: $message"
}

# Clock gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# the test enables are disconnected, as in the flat timing check.
if {$mode eq "shift"} {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
}

# Constraints, with the port budgets from the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# The SDC's set_load came after the parasitics, and OpenSTA times such a
# load wrongly until they are read again, as the flat timing check found.
# OpenSTA files both halves of a net that crosses a tile pin under the top's
# net, so the top's SPEF read again drops the tiles' halves, among them the
# wire from each leaf buffer to the tile's first clock cells. The tiles are
# read again straight after it. Timing asked for in between would keep the
# leaf buffers' delays without the tiles' halves.
suppress_msg 1651
read_spef $top_spef
foreach tile $tiles {
  if {![read_spef -path $tile $tile_spef]} {
    fail "OpenSTA rejected $tile_spef for $tile when read again"
  }
}
unsuppress_msg 1651
sta::worst_slack_cmd max

# Annotation
# A driver whose loads lack parasitics counts, though loads behind a tile
# port are let pass off the clock networks. None may go without (r25, with
# the tiles' SPEF read again: 0 in each mode and corner), and none on a
# clock network, the tiles' clock pins included.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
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
    if {[level $driver] eq [level [string map {\\ ""} $name]] || [sta::is_clock [find_driver $driver]]} {
      lappend unannotated $driver
    }
  }
}
set unannotated [lsort -unique $unannotated]
set clock_drivers {}
foreach driver $unannotated {
  if {[sta::is_clock [find_driver $driver]]} {
    lappend clock_drivers $driver
  }
}
puts "Parasitics: [llength $unannotated] drivers with loads left out, [llength $clock_drivers] of them on a clock"
if {[llength $clock_drivers]} {
  fail "[llength $clock_drivers] clock drivers lack parasitics, such as [lindex $clock_drivers 0]"
}
set unannotated_max [setting INSERTION_UNANNOTATED_MAX 0]
if {[llength $unannotated] > $unannotated_max} {
  fail "[llength $unannotated] drivers lack parasitics (at most $unannotated_max), such as [lindex $unannotated 0]"
}

# Arrival of the clock edge that a pin's rising edge comes from, late (max)
# or early (min), in ps after that edge at the source, or "" where no
# propagated clock arrives
proc clock_arrival {pin clock {side max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
    return ""
  }
  if {$name ne $clock} {
    return ""
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

# Tile clock pins
# A tile's first clock cells lie behind the leaf buffer's wire, so an edge
# that reaches them with the leaf buffer has lost the tile's half of the net.
set wires {}
foreach tile $tiles {
  set drivers {}
  set loads {}
  set iterator [[sta::find_pin $tile/clk] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_driver]} {
      lappend drivers $pin
    } elseif {[$pin is_leaf] && [$pin is_load] && [level [get_full_name $pin]] eq $tile} {
      lappend loads $pin
    }
  }
  $iterator finish
  if {[llength $drivers] != 1 || ![llength $loads]} {
    fail "$tile/clk has [llength $drivers] drivers and [llength $loads] loads inside the tile"
  }
  set leaf [clock_arrival [lindex $drivers 0] clk]
  set firsts [lmap pin $loads {clock_arrival $pin clk}]
  if {$leaf eq "" || "" in $firsts} {
    fail "clk has no propagated edge at the leaf buffer or the first cells of $tile"
  }
  set low [tcl::mathfunc::min {*}$firsts]
  set high [tcl::mathfunc::max {*}$firsts]
  puts [format "Tile clock %s: %s at %.1f ps, %d first cells at %.1f to %.1f ps" \
    $tile [get_full_name [lindex $drivers 0]] $leaf [llength $loads] $low $high]
  if {$low <= $leaf} {
    fail "the first clock cells of $tile see no wire from [get_full_name [lindex $drivers 0]], so the net across its clk pin lacks parasitics"
  }
  lappend wires [expr {$low - $leaf}] [expr {$high - $leaf}]
}
puts [format "Parasitics: leaf buffers to the tiles' first clock cells %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires]]

# Every register must be clocked in this mode.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked registers have no clock in mode $mode"
}

# Sinks of each clock
# Every figure counts from the clock pin. The SDC drives the pin through a
# BUFx4, which stands for the core's clock buffer and sets the pin's slew.
# OpenSTA puts that buffer's delay on the pin's net, so the arrival at the
# pin itself is zero, and it is taken off all the same.
set rows {}
set failures {}
foreach clock {clk axi_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the SDC defines no clock $clock"
  }
  set origin [clock_arrival [sta::find_pin $clock] $clock]
  set origin_early [clock_arrival [sta::find_pin $clock] $clock min]
  if {$origin eq "" || $origin_early eq ""} {
    fail "$clock has no propagated arrival at its own pin"
  }

  set groups [dict create tiles {} strip {} srams {} reference {}]
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[[[$pin instance] cell] name] in $macro_cells} {
      set group srams
    } elseif {[level $name] ne "top"} {
      set group tiles
    } else {
      set group strip
    }
    set late [clock_arrival $pin $clock]
    if {$late eq ""} {
      lappend missing $name
      continue
    }
    dict lappend groups $group [list [expr {$late - $origin}] $name]

    # The port budgets count from the strip's mean arrival, midway between
    # early and late, as the SDC measures it on the top with tile views.
    if {$group eq "strip"} {
      set early [clock_arrival $pin $clock min]
      if {$early eq ""} {
        lappend missing $name
        continue
      }
      dict lappend groups reference [list [expr {($late + $early - $origin - $origin_early) / 2}] $name]
    }
  }
  if {[llength $missing]} {
    lappend failures "$clock has no propagated edge at [llength $missing] clock pins, such as [lindex $missing 0]"
  }

  # Registers are the tiles' flops and the strip's together. A clock that
  # reaches no flop in a tile has lost that tile's tree.
  dict set groups registers [concat [dict get $groups tiles] [dict get $groups strip]]
  set per_tile {}
  foreach entry [dict get $groups tiles] {
    dict incr per_tile [level [lindex $entry 1]]
  }
  if {[dict size $per_tile] && [dict size $per_tile] != [llength $tiles]} {
    lappend failures "$clock reaches flops in [dict size $per_tile] of the [llength $tiles] tiles"
  }
  if {$clock eq "clk" && [llength [dict get $groups srams]] != [llength $srams]} {
    lappend failures "clk reaches [llength [dict get $groups srams]] SRAM clock pins, not [llength $srams]"
  }

  foreach group [dict get {clk {registers tiles strip srams reference} axi_clk {registers reference}} $clock] {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    if {![llength $entries]} {
      lappend failures "$clock reaches no [dict get {registers registers tiles {tile flops} strip {strip registers} reference {strip registers for the port reference} srams SRAMs} $group]"
      continue
    }
    set times [lmap entry $entries {lindex $entry 0}]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $mode $corner $clock $group [llength $times] \
      [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
    puts "$clock $group: earliest [lindex $entries 0 1], latest [lindex $entries end 1]"
  }
  puts [format "%s: arrival at the pin %.1f ps late, %.1f ps early" $clock $origin $origin_early]
}

foreach row $rows {
  puts [format "%s %s: %d, %s to %s ps, mean %s ps, skew %s ps (%s %s)" {*}[lrange $row 2 4] \
    [lindex $row 5] [lindex $row 7] [lindex $row 6] [lindex $row 8] $mode $corner]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}

# The session's rows, renamed into place once whole
file mkdir $out_dir
set part [file join $out_dir insertion_${mode}_${corner}.csv]
set handle [open $part.part w]
puts $handle [join $columns ,]
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle
file rename -force $part.part $part
puts "Wrote $part"
