# Verilog netlist of a database, for the gate-level checks
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
