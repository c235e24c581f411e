# Flow logs and reports of the tile up to a stage: no constraint that
# matches nothing, no unconstrained endpoint, no unconnected supply
# Usage: through the flow's environment, TILE_STAGE=3_3_place_gp or 3_place

set logs $::env(LOG_DIR)
set reports $::env(REPORTS_DIR)

# Where the committed constraints are read, and the flow's own checks
set stage_files {
  3_3_place_gp {
    logs {1_synth.log 2_1_floorplan.log 2_4_floorplan_pdn.log 3_3_place_gp.log}
    reports {3_3_flow_checks.rpt}
  }
  3_place {
    logs {1_synth.log 2_1_floorplan.log 2_4_floorplan_pdn.log 3_3_place_gp.log
      3_4_place_resized.log 3_5_place_dp.log}
    reports {3_3_flow_checks.rpt 3_4_flow_checks.rpt}
  }
}

set faults {
  {STA-036[0-9]\].* not found}  "constraint that matches nothing"
  {unconstrained endpoint}       "unconstrained endpoint"
  {^Warning: There (is|are) \d+} "incomplete timing setup"
  {PDN-0\d+\].*(not connected|unconnected|floating)} "unconnected supply"
  {PSM-0\d+\].*(not connected|unconnected|floating)} "unconnected supply"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set stage $::env(TILE_STAGE)
if {![dict exists $stage_files $stage]} {
  puts "FAIL: no list of logs for stage $stage"
  exit 1
}

set files {}
foreach name [dict get $stage_files $stage logs] {
  lappend files [file join $logs $name]
}
foreach name [dict get $stage_files $stage reports] {
  lappend files [file join $reports $name]
}

foreach path $files {
  if {![file readable $path]} {
    fail "[file tail $path] is missing"
    continue
  }
  set channel [open $path r]
  set number 0
  set supply_lines 0
  while {[gets $channel line] >= 0} {
    incr number
    foreach {pattern what} $faults {
      if {[regexp $pattern $line]} {
        fail "$what, [file tail $path] line $number: $line"
      }
    }
    if {[regexp {^Unconnected supply pins: (\d+)} $line -> count]} {
      incr supply_lines
      if {$count > 0} {
        fail "unconnected supply, [file tail $path] line $number: $line"
      }
    }
  }
  close $channel
  if {[string match *flow_checks.rpt $path] && $supply_lines != 1} {
    fail "[file tail $path] has no count of unconnected supply pins"
  }
  puts "Read [file tail $path]: $number lines"
}

if {$failures} {
  puts "FAIL: $failures faults in the flow logs and reports"
  exit 1
}
puts "PASS: no constraint matching nothing, unconstrained endpoint or unconnected supply"
