# write the netlist of one database for the scan shift simulation
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
