# Netlist of a level's layout, for simulation

read_db $::env(REPORT_DB)
write_verilog $::env(REPORT_NETLIST)
