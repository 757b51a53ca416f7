# netlist of a database, for the net finder
read_db $::env(ECO_DB)
write_verilog $::env(ECO_NETLIST)
