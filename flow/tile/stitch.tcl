# Scan chains, stitched by location after global placement

set flow_lib [file join [file dirname [info script]] ../lib]
source $flow_lib/scan.tcl
source $flow_lib/flow_checks.tcl

# Two chains run south and two run north. The top joins them into loops
# whose ends are on the north edge.
scan_stitch_chains {
  {scan_in_n[0] scan_out_s[0]}
  {scan_in_s[0] scan_out_n[0]}
  {scan_in_n[1] scan_out_s[1]}
  {scan_in_s[1] scan_out_n[1]}
} BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
global_connect
estimate_parasitics -placement

flow_checks_report $::env(REPORTS_DIR)/3_3_flow_checks.rpt
