# Hold buffers by class, and the hold lost from the global route's estimate to extraction

source $::env(SCRIPTS_DIR)/util.tcl

set started [clock seconds]
set report ""

proc show {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

proc fail {message} {
  show "FAIL: $message"
  exit 1
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# HOLD_STEP is buffers (the classes), estimate (endpoint slacks at the global
# route's estimate) or loss (endpoint slacks at the extracted wires, against
# the estimate step's file).
set step [setting HOLD_STEP buffers]
if {$step ni {buffers estimate loss}} {
  fail "HOLD_STEP is $step, not buffers, estimate or loss"
}
foreach name {HOLD_ODB HOLD_SDC HOLD_OUT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(HOLD_ODB)
if {![file isfile $odb] || [file size $odb] == 0} {
  fail "database $odb is missing or empty"
}
set spef [setting HOLD_SPEF]
if {$step ne "estimate"} {
  if {$spef eq ""} {
    fail "HOLD_SPEF is not set"
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "SPEF $spef is missing or empty"
  }
}
set estimate_file [file join $::env(HOLD_OUT) hold_estimate.txt]
if {$step eq "loss" && (![file isfile $estimate_file] || [file size $estimate_file] == 0)} {
  fail "no endpoint slacks from the estimate step in $estimate_file"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner fast
if {[sta::find_scene $corner] eq "NULL"} {
  fail "no corner $corner in CORNERS ($::env(CORNERS))"
}
file mkdir $::env(HOLD_OUT)
set report [open [file join $::env(HOLD_OUT) hold_$step.rpt] w]

# Database and parasitics
read_db $odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "buffers"} {
  # Hold buffers and the scan enable's padding
  # Hold repair names its buffers hold<N>, and the top's ECO names its own
  # eco_hold<N>. The tile's scan enable padding at the root is not hold
  # repair's and is counted apart.
  set buffers {}
  set padding {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(eco_)?hold[0-9]+$} $name]} {
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        fail "$name is a [$master getName], not a buffer"
      }
      dict set buffers $name [dict create inst $inst master [$master getName] area $area \
        mode untimed kind untimed skew untimed margin untimed slack "" delay "" skew_ps "" \
        crpr "" start "" end "" launch ""]
    } elseif {[regexp {^scan_enable_(drive|delay_[0-9]+)_buffer$} $name]} {
      dict set padding $name [dict create master [$master getName] area $area]
    }
  }
  set count [dict size $buffers]
  if {$count == 0} {
    fail "no hold buffers (hold<N>) in $odb"
  }
}

proc driver_has_loads {name} {
  set object [get_pins -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

if {$step eq "estimate"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "no global route estimate on $odb: $message"
  }
  set parasitics "global route estimate"
} else {
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail "read_spef $spef: $message"
  }

  # Drivers without parasitics
  # The tree's dummy loads (clkload<N>) have no net on their outputs, so
  # only a driver with a net counts.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no driver count in report_parasitic_annotation: $annotation"
  }
  # A driver whose net reaches no load (an unread input port of the top) has
  # nothing to annotate either.
  set missing {}
  set unconnected 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr unconnected
    } elseif {![driver_has_loads $name]} {
      incr unconnected
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] + $unconnected != $unannotated + $partial} {
    fail "report_parasitic_annotation lists [expr {[llength $missing] + $unconnected}] drivers\
      and counts [expr {$unannotated + $partial}]"
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers on nets without parasitics after reading $spef, such as\
      [join [lrange $missing 0 4] {, }]"
  }
  set parasitics "extracted, [file tail $spef] ($unconnected drivers without a net or a load)"
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Hold uncertainty of each clock, from the constraints as read
# OpenSTA gives a path end no uncertainty or CRPR of its own, so the skew
# below takes the uncertainty from here and the CRPR from the rest of the
# required time.
set constraints [file join $::env(HOLD_OUT) hold_$step.sdc]
write_sdc -no_timestamp $constraints
set uncertainty {}
set handle [open $constraints]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_clock_uncertainty (-hold )?([-0-9.eE]+) (.+)$} $line -> hold value clocks]} {
    foreach clock [string map {"[get_clocks " "" "]" "" "\{" "" "\}" ""} $clocks] {
      dict set uncertainty $clock $value
    }
  }
}
close $handle

# Classes of pins and paths
# A scan input or output is a shift pin, a scan enable an enable pin, at a
# register, a macro or a port.
proc pin_role {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
  } else {
    set name [$pin port_name]
  }
  if {[regexp {^(SI$|scan_in|scan_out)} $name]} {
    return shift
  }
  if {[regexp {^(SE$|scan_en)} $name]} {
    return enable
  }
  return func
}

proc cell_name {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  return [get_name $cell]
}

proc path_kind {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set role [pin_role $end]
  if {$role eq "enable"} {
    return "scan enable"
  }
  if {[$start is_top_level_port]} {
    return "port input"
  }
  if {$role eq "shift"} {
    return "scan path"
  }
  if {[$end is_top_level_port]} {
    return "output port"
  }
  if {[string match ICG* [cell_name $end]]} {
    return "clock gate enable"
  }
  set ends [list [$start instance] [$end instance]]
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    if {[$pin is_top_level_port] || [$pin instance] in $ends} continue
    if {![regexp {^(BUF|HB|INV|CKINV)} [cell_name $pin]]} {
      return "pipeline stage"
    }
  }
  return "delay line"
}

# Netlist walks
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst hold path to each endpoint
proc endpoint_slacks {corner} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} continue
    dict set found $name [list $slack [path_kind $path_end]]
  }
  return $found
}

# Buffers by class, and by two classes at once
proc class_table {buffers title key order} {
  set numbers {}
  set areas {}
  dict for {name data} $buffers {
    set class [dict get $data $key]
    dict incr numbers $class
    dict set areas $class [expr {[lookup $areas $class 0.0] + [dict get $data area]}]
  }
  foreach class [dict keys $numbers] {
    if {$class ni $order} {
      lappend order $class
    }
  }
  show ""
  show $title
  show [format "  %-22s %8s %9s" class buffers um2]
  set total 0
  set total_area 0.0
  foreach class $order {
    set number [lookup $numbers $class 0]
    set area [lookup $areas $class 0.0]
    show [format "  %-22s %8d %9.2f" $class $number $area]
    incr total $number
    set total_area [expr {$total_area + $area}]
  }
  show [format "  %-22s %8d %9.2f" total $total $total_area]
  if {$total != [dict size $buffers]} {
    fail "$title: $total buffers in the table, [dict size $buffers] found"
  }
}

proc cross_table {buffers title row_key column_key rows columns} {
  set cells {}
  dict for {name data} $buffers {
    set row [dict get $data $row_key]
    set column [dict get $data $column_key]
    dict incr cells [list $row $column]
    if {$row ni $rows} {
      lappend rows $row
    }
    if {$column ni $columns} {
      lappend columns $column
    }
  }
  show ""
  show $title
  set line [format "  %-18s" ""]
  foreach column $columns {
    append line [format " %11s" $column]
  }
  show "$line [format %7s total]"
  set total 0
  set column_totals {}
  foreach row $rows {
    set line [format "  %-18s" $row]
    set row_total 0
    foreach column $columns {
      set number [lookup $cells [list $row $column] 0]
      append line [format " %11d" $number]
      incr row_total $number
      dict incr column_totals $column $number
    }
    show "$line [format %7d $row_total]"
    incr total $row_total
  }
  set line [format "  %-18s" total]
  foreach column $columns {
    append line [format " %11d" [lookup $column_totals $column 0]]
  }
  show "$line [format %7d $total]"
  if {$total != [dict size $buffers]} {
    fail "$title: $total buffers in the table, [dict size $buffers] found"
  }
}

proc bin {value edges labels} {
  foreach edge $edges label $labels {
    if {$edge eq "" || $value < $edge} {
      return $label
    }
  }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

show "Hold at $corner: [file tail $odb], $parasitics, [file tail $::env(HOLD_SDC)]"

if {$step eq "buffers"} {
  # Chains
  # A buffer driven by another hold buffer belongs to its driver's chain,
  # which is named after its first buffer.
  dict for {name data} $buffers {
    set driver [net_driver [input_net [dict get $data inst]]]
    dict set buffers $name driver [expr {$driver eq "" ? "" : [$driver getName]}]
  }
  set chains {}
  dict for {name data} $buffers {
    set head $name
    while {[dict exists $buffers [dict get $buffers $head driver]]} {
      set head [dict get $buffers $head driver]
    }
    dict set buffers $name chain $head
    dict lappend chains $head $name
  }
  set lengths {}
  dict for {head members} $chains {
    dict incr lengths [llength $members]
  }

  # Chains fed by an input port, on the port's own net or behind its buffers
  set port_chains [dict create direct 0 behind 0]
  dict for {head members} $chains {
    set net [input_net [dict get $buffers $head inst]]
    set place direct
    while {$net ne ""} {
      if {[llength [$net getBTerms]]} {
        dict incr port_chains $place [llength $members]
        break
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [input_net $driver]
      set place behind
    }
  }

  set endpoints [llength [find_timing_paths -path_delay min -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1]]
  if {$endpoints == 0} {
    fail "no timed hold endpoint at $corner"
  }

  # Worst hold path through each buffer, and every endpoint that it reaches
  set skew_edges {0 10 20 30 ""}
  set skew_labels {"<0" "0-10" "10-20" "20-30" ">=30"}
  set margin_edges {0 5 10 15 ""}
  set margin_labels {"<0" "0-5" "5-10" "10-15" ">=15"}
  dict for {name data} $buffers {
    set inst [dict get $data inst]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    set path_ends [find_timing_paths -path_delay min -through $output -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $path_ends]} continue

    set roles {}
    set worst ""
    foreach path_end $path_ends {
      dict set roles [pin_role [get_property $path_end endpoint]] 1
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {[dict exists $roles func]} {
      set mode func
    } elseif {[dict keys $roles] eq "shift"} {
      set mode shift
    } elseif {[dict keys $roles] eq "enable"} {
      set mode "scan enable"
    } else {
      set mode "shift and enable"
    }

    # Pin arrivals are read after the loop, since a new search frees these
    # path ends.
    set start [get_property $worst startpoint]
    set launch ""
    if {![$start is_top_level_port]} {
      set pins [[$worst path] pins]
      set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
      set launch [lindex $pins [expr {$index + 1}]]
    }
    set capture [expr {[$worst target_clk_delay] * 1e12}]
    set clock [get_name [$worst target_clk]]
    if {![dict exists $uncertainty $clock]} {
      fail "no hold uncertainty on clock $clock in $constraints"
    }
    set crpr [expr {[dict get $uncertainty $clock] - ([$worst data_required_time] \
      - [$worst target_clk_delay] - [$worst margin]) * 1e12}]

    # The chain's own delay on the worst path: the wire into each of its
    # buffers and the buffer itself
    set chain [dict get $buffers $name chain]
    set delay 0.0
    set previous ""
    foreach point [get_property $worst points] {
      set pin [$point pin]
      if {$previous ne "" && ![$pin is_top_level_port]} {
        set owner [get_full_name [$pin instance]]
        if {[dict exists $buffers $owner] && [dict get $buffers $owner chain] eq $chain} {
          set delay [expr {$delay + [$point arrival] - $previous}]
        }
      }
      set previous [$point arrival]
    }
    set slack [expr {[$worst slack] * 1e12}]
    set delay [expr {$delay * 1e12}]
    set margin [bin [expr {$slack - $delay}] $margin_edges $margin_labels]

    dict set buffers $name [dict merge [dict get $buffers $name] [dict create mode $mode \
      kind [path_kind $worst] launch $launch capture $capture crpr [format %.2f $crpr] \
      margin $margin slack [format %.2f $slack] delay [format %.2f $delay] \
      start [get_full_name $start] end [get_full_name [get_property $worst endpoint]]]]
  }

  # Clock skew: capture minus launch clock arrival, as timed, less the CRPR
  dict for {name data} $buffers {
    if {[dict get $data kind] eq "untimed"} continue
    set launch [dict get $data launch]
    if {$launch eq ""} {
      dict set buffers $name skew port
      continue
    }
    set skew [expr {[dict get $data capture] - [get_property $launch arrival_min_rise] \
      - [dict get $data crpr]}]
    dict set buffers $name skew_ps [format %.2f $skew]
    dict set buffers $name skew [bin $skew $skew_edges $skew_labels]
  }

  # Summary
  set area 0.0
  set masters {}
  dict for {name data} $buffers {
    set area [expr {$area + [dict get $data area]}]
    dict incr masters [dict get $data master]
  }
  set longest [tcl::mathfunc::max {*}[dict keys $lengths]]
  show [format "Hold buffers: %d in %d chains (longest %d), %.1f um2" $count [dict size $chains] \
    $longest $area]
  dict for {master number} $masters {
    show [format "  %-24s %6d" $master $number]
  }
  show "  chain length: [join [lmap length [lsort -integer [dict keys $lengths]] \
    {format "%d x%d" [dict get $lengths $length] $length}] {, }]"
  set padding_area 0.0
  dict for {name data} $padding {
    set padding_area [expr {$padding_area + [dict get $data area]}]
  }
  show [format "Scan enable padding (not among the hold buffers): %d buffers, %.3f um2" \
    [dict size $padding] $padding_area]
  dict for {name data} $padding {
    show [format "  %-32s %s" $name [dict get $data master]]
  }
  show "Timed hold endpoints: $endpoints"

  # Tables by class
  set modes {func shift "scan enable"}
  set kinds {"port input" "pipeline stage" "delay line" "scan path" "scan enable"}
  set skews [linsert $skew_labels 0 port]
  class_table $buffers "By mode (func: some path through the buffer ends at a functional pin)" \
    mode $modes
  class_table $buffers "By clock skew of the worst path at $corner (capture minus launch clock\
    arrival less CRPR, ps)" skew $skews
  class_table $buffers "By margin used (ps): worst slack through the buffer less its chain's\
    own delay, an estimate. Below 0 the chain is needed for the uncertainty itself, from 0 to 15\
    only for the repair margin, and from 15 no longer." margin $margin_labels
  class_table $buffers "By path kind of the worst path" kind $kinds
  cross_table $buffers "Path kind by margin used (buffers)" kind margin $kinds $margin_labels
  cross_table $buffers "Path kind by mode (buffers)" kind mode $kinds $modes

  set from_ports 0
  dict for {name data} $buffers {
    if {[dict get $data skew] eq "port"} {
      incr from_ports
    }
  }
  show ""
  show "Hold buffers on paths from input ports: $from_ports of $count (worst path from a port)"
  show "Hold buffers in chains that start at an input port: [dict get $port_chains direct] on the\
    port's own net, [dict get $port_chains behind] more behind its buffers"

  # One line for each buffer
  set handle [open [file join $::env(HOLD_OUT) hold_buffers.txt] w]
  set fields {master chain mode kind skew margin slack delay skew_ps crpr start end}
  puts $handle "# buffer $fields (ps)"
  dict for {name data} $buffers {
    puts $handle [list $name {*}[lmap field $fields {dict get $data $field}]]
  }
  close $handle
}

if {$step eq "estimate"} {
  set slacks [endpoint_slacks $corner]
  if {![dict size $slacks]} {
    fail "no timed hold endpoint at $corner"
  }
  set handle [open $estimate_file w]
  puts $handle "# [file tail $odb], $parasitics: endpoint, hold slack (ps), path kind"
  dict for {name value} $slacks {
    puts $handle [list $name [format %.3f [lindex $value 0]] [lindex $value 1]]
  }
  close $handle
  show "Endpoints: [dict size $slacks], slacks written to $estimate_file"
}

if {$step eq "loss"} {
  set extracted [endpoint_slacks $corner]
  if {![dict size $extracted]} {
    fail "no timed hold endpoint at $corner"
  }

  # Estimate step's slacks
  set estimated {}
  set handle [open $estimate_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      show "Estimate: [string range $line 2 end]"
      continue
    }
    if {[catch {llength $line} size] || $size != 3 ||
        ![string is double -strict [lindex $line 1]]} {
      fail "$estimate_file line $number unparsed: $line"
    }
    dict set estimated [lindex $line 0] [lindex $line 1]
  }
  close $handle
  if {![dict size $estimated]} {
    fail "no endpoint in $estimate_file"
  }

  # Loss by path kind
  set losses {}
  set rows {}
  set missing {}
  dict for {name value} $extracted {
    lassign $value slack kind
    if {![dict exists $estimated $name]} {
      lappend missing $name
      continue
    }
    set before [dict get $estimated $name]
    dict lappend losses $kind [expr {$before - $slack}]
    lappend rows [list $name $kind $before $slack [expr {$before - $slack}]]
  }
  set unmatched [expr {[dict size $estimated] - [llength $rows]}]
  show "Endpoints: [dict size $extracted] extracted, [dict size $estimated] estimated,\
    [llength $rows] in both"
  if {![llength $rows]} {
    fail "no endpoint name is common to both"
  }
  if {[llength $missing] || $unmatched} {
    show "  [llength $missing] only at extraction (such as [lindex $missing 0]),\
      $unmatched only in the estimate"
  }
  set handle [open [file join $::env(HOLD_OUT) hold_loss.txt] w]
  puts $handle "# endpoint kind estimate_ps extracted_ps loss_ps"
  foreach row $rows {
    lassign $row name kind before after loss
    puts $handle [list $name $kind $before [format %.3f $after] [format %.3f $loss]]
  }
  close $handle

  show ""
  show "Hold lost from the estimate to extraction (estimate slack minus extracted slack, ps)"
  show [format "  %-18s %8s %8s %8s %8s" kind endpoints mean p95 worst]
  set order {"port input" "pipeline stage" "delay line" "scan path" "scan enable"}
  foreach kind [dict keys $losses] {
    if {$kind ni $order} {
      lappend order $kind
    }
  }
  set total 0
  set all {}
  foreach kind [concat $order all] {
    if {$kind eq "all"} {
      set values $all
    } elseif {[dict exists $losses $kind]} {
      set values [dict get $losses $kind]
      incr total [llength $values]
      lappend all {*}$values
    } else {
      show [format "  %-18s %8d" $kind 0]
      continue
    }
    show [format "  %-18s %8d %8.2f %8.2f %8.2f" $kind [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [percentile $values 0.95] \
      [tcl::mathfunc::max {*}$values]]
  }
  if {$total != [llength $rows]} {
    fail "the loss table holds $total endpoints, [llength $rows] were matched"
  }

  show ""
  show "The 20 endpoints that lose most"
  show [format "  %8s %9s %9s  %-16s %s" loss estimate extracted kind endpoint]
  foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 19] {
    lassign $row name kind before after loss
    show [format "  %8.2f %9.2f %9.2f  %-16s %s" $loss $before $after $kind $name]
  }

  show ""
  show "The 20 worst extracted endpoints"
  show [format "  %9s %9s %8s  %-16s %s" extracted estimate loss kind endpoint]
  foreach row [lrange [lsort -real -increasing -index 3 $rows] 0 19] {
    lassign $row name kind before after loss
    show [format "  %9.2f %9.2f %8.2f  %-16s %s" $after $before $loss $kind $name]
  }
}

show ""
show "Done in [expr {[clock seconds] - $started}] s."
close $report
