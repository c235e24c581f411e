# Setup repair after global placement, ahead of legalisation

repair_timing_helper -setup
global_connect

source [file join [file dirname [info script]] ../lib/flow_checks.tcl]
flow_checks_report $::env(REPORTS_DIR)/3_4_flow_checks.rpt
