# Top-level pins: register file, clocks and scan on the north edge, AXI4-Lite on the west

source [file join [file dirname [info script]] floorplan.tcl]

set geometry [qrd_geometry]
set width [dict get $geometry width]
set height [dict get $geometry height]
set slices [dict get $geometry slices]
set track 0.048
set pin_length 0.192
set north_layer $::env(QRD_PIN_LAYER_NORTH)
set west_layer $::env(QRD_PIN_LAYER_WEST)
set placed {}

# Ports matching a pattern, bus by bus in name order and each bus from bit 0 up
proc qrd_port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set base $name
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      lappend bits [list $base $index $name]
    }
  }
  if {![llength $bits]} {
    error "qrd pins: no port matches $pattern"
  }
  set bits [lsort -index 0 [lsort -integer -index 1 $bits]]
  return [lmap bit $bits {lindex $bit 2}]
}

proc qrd_lane_bits {bus lane} {
  set bits {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# Spread pins evenly over one stretch of an edge, each on its own track
proc qrd_spread {names edge from to} {
  upvar 1 placed placed width width height height track track pin_length pin_length \
    north_layer north_layer west_layer west_layer
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track} {
    error "qrd pins: [llength $names] pins do not fit in $from..$to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / $track) * $track}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $north_layer -location [list $along $height] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $west_layer -location [list 0 $along] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
    dict set placed $name $edge
    incr index
  }
}

# Centre of the north edge: clk, core reset, issue port, matrix-view control and scan controls
set centre [expr {$width / 2}]
set clk_x [expr {0.012 + round(($centre - 0.012) / $track) * $track}]
place_pin -pin_name clk -layer $north_layer -location [list $clk_x $height] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary
dict set placed clk north

set west_controls [concat [qrd_port_bits iss_*] [qrd_port_bits rst_n] [qrd_port_bits scan_en] \
  [qrd_port_bits scan_mode]]
set east_controls [concat [qrd_port_bits mvi_valid] [qrd_port_bits mvi_ready] [qrd_port_bits mvi_exp*] \
  [qrd_port_bits mvo_valid] [qrd_port_bits mvo_ready] [qrd_port_bits mvo_addr*] [qrd_port_bits mvo_exp*]]
set centre_half 9.0
qrd_spread $west_controls north [expr {$centre - $centre_half}] [expr {$clk_x - 0.5}]
qrd_spread $east_controls north [expr {$clk_x + 0.5}] [expr {$centre + $centre_half}]

# AXI clock above the AXI4-Lite block at the west end of the strip
place_pin -pin_name axi_clk -layer $north_layer -location [list 2.412 $height] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary
dict set placed axi_clk north

# Slice j: its scan chain ends, then lane j of the output port over the output bank at the
# west end, then lane j of the input port over the input bank at the east end
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $slices $column] left right
  if {$column == 0} {
    set left 4.0
  }
  if {$column == 1} {
    set right [expr {$centre - $centre_half}]
  }
  if {$column == 2} {
    set left [expr {$centre + $centre_half}]
  }
  set scan {}
  foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {8 + $column}]] {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set scan_end [expr {$left + 3.0}]
  qrd_spread $scan north $left $scan_end
  set middle [expr {($scan_end + $right) / 2}]
  qrd_spread [qrd_lane_bits mvo_data $column] north $scan_end $middle
  qrd_spread [qrd_lane_bits mvi_data $column] north $middle $right
}

# West edge, alongside the strip: AXI4-Lite channels in order, then the AXI reset
set axi {}
foreach channel {aw w b ar r} {
  foreach port [qrd_port_bits s_axi_${channel}*] {
    lappend axi $port
  }
}
lappend axi axi_rst_n
set strip_bottom [dict get $geometry strip_bottom]
qrd_spread [lreverse $axi] west [expr {$strip_bottom + 1.0}] [expr {$height - 1.0}]

# Every port must have a side
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "qrd pins: port [$bterm getName] has no place"
  }
}
puts "qrd pins: [dict size $placed] ports placed"
