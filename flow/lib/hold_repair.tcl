# Hold repair with a margin for each class of path

# The class of a hold endpoint comes from its worst hold path: a path from an
# input port or to an output port is a port path, one into a scan input (SI)
# a scan path, one into a flop's D pin an internal path, and the rest (clock
# gate enables) take the port margin too.
proc hold_path_class {path} {
  set end [get_property $path endpoint]
  if {[$end is_top_level_port] || [[get_property $path startpoint] is_top_level_port]} {
    return port
  }
  switch -glob -- [get_full_name $end] {
    */SI {
      return scan
    }
    */D {
      return internal
    }
  }
  return other
}

# Worst hold path of every endpoint with less than margin_ps of slack
proc hold_paths_below {margin_ps} {
  return [find_timing_paths -path_delay min -slack_max $margin_ps \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Every endpoint is first repaired to the least margin. Each higher margin
# is then reached on the endpoints of the classes that carry it, while those
# of lower classes are taken out of the hold check for that pass only.
# margins is a dict of class and margin in ps.
proc hold_repair_by_class {margins} {
  set levels [lsort -real -unique [dict values $margins]]
  set saved $::env(HOLD_SLACK_MARGIN)

  set ::env(HOLD_SLACK_MARGIN) [lindex $levels 0]
  repair_timing_helper -hold
  foreach level [lrange $levels 1 end] {
    set excluded {}
    set counts {}
    foreach path [hold_paths_below $level] {
      set class [hold_path_class $path]
      dict incr counts $class
      if {[dict get $margins $class] < $level} {
        lappend excluded [get_property $path endpoint]
      }
    }
    utl::info FLW 909 "Hold repair to $level ps: endpoints below it by class $counts,\
      [llength $excluded] left at their lower margin."
    if {[llength $excluded]} {
      set_false_path -hold -to $excluded
    }
    set ::env(HOLD_SLACK_MARGIN) $level
    repair_timing_helper -hold
    if {[llength $excluded]} {
      unset_path_exceptions -hold -to $excluded
    }
  }
  set ::env(HOLD_SLACK_MARGIN) $saved
}
