# Scan chains of the strip, stitched by clock and location after global placement

source [file join [file dirname [info script]] scan.tcl]

set buffer_master BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
dict for {index flops} [top_scan_split] {
  top_scan_chain $index "scan_in\[$index\]" "scan_out\[$index\]" \
    [top_scan_pair_synchronizers [top_scan_order $flops]] $buffer_master
}

global_connect
estimate_parasitics -placement
