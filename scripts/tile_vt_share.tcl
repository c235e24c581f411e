# SLVT share of a level's standard cells (fill, decap, taps and macros aside)
# Usage: TILE_ODB=placed.odb openroad -exit scripts/tile_vt_share.tcl
# The top level uses it too, with its own database in TILE_ODB.

set limit_pct 28.0

read_db $::env(TILE_ODB)
set block [ord::get_db_block]

set counts [dict create LVT 0 RVT 0 SLVT 0]
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
  } else {
    lappend others $master
  }
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [llength $others]}]
if {$total == 0} {
  puts "FAIL: no cells in $::env(TILE_ODB)"
  exit 1
}
dict for {vt count} $counts {
  puts [format "%-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
if {[llength $others]} {
  puts "FAIL: [llength $others] cells of no known Vt, such as [lindex $others 0]"
  exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL: SLVT is %.1f%% of %d cells, over %.0f%%" $share $total $limit_pct]
  exit 1
}
puts [format "PASS: SLVT is %.1f%% of %d cells, at most %.0f%%" $share $total $limit_pct]
