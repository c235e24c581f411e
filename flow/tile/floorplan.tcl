# Tile floorplan additions

source [file join [file dirname [info script]] ../lib/scan.tcl]

# Scan flops
scan_swap_flops scan_en_in
