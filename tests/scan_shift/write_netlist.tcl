# Netlist of a database for the shift simulation: SCAN_DB in, SCAN_NETLIST out
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
