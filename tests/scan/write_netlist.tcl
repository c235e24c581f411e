# Gate netlist of a placed database for the scan flush
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
