# Flow checks kept in a report: timing setup and supply connections
proc flow_checks_report {file} {
  set block [ord::get_db_block]
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set channel [open $file w]
  puts $channel "Flow checks of [$block getName]"
  puts $channel "Unconnected supply pins: [llength $unconnected]"
  foreach pin [lrange $unconnected 0 99] {
    puts $channel "  $pin"
  }
  puts $channel "Timing setup (check_setup -verbose):"
  close $channel
  check_setup -verbose >> $file
  utl::info FLW 903 "Flow checks in $file: [llength $unconnected] unconnected supply pins."
}
