read_db $::env(ULC_DATABASE)
write_verilog $::env(ULC_CHECK_NETLIST)
