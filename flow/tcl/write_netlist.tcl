# Write a database's netlist, physical cells included, for counting
read_db $::env(CPR_NETLIST_DB)
write_verilog $::env(CPR_NETLIST)
