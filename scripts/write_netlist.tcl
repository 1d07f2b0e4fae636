# Verilog netlist of a saved layout stage, for simulation and equivalence

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
