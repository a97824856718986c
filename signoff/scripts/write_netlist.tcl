# Verilog netlist of a placed or routed database, for the gate-level checks
read_db $::env(ODB)
write_verilog $::env(NETLIST)
