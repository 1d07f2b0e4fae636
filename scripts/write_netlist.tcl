# Verilog netlist of a saved layout stage, for simulation and equivalence

set database $::env(NETLIST_DB)
puts "database $database of [clock format [file mtime $database] -gmt 1 -format {%Y-%m-%d %H:%M:%S} ] UTC"
read_db $database
write_verilog $::env(NETLIST_OUT)
