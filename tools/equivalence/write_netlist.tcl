read_db $::env(EQUIVALENCE_DB)
write_verilog $::env(EQUIVALENCE_NETLIST)
