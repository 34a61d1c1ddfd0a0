# Writes the netlist of a layout database

read_db $::env(ODB)
write_verilog $::env(NETLIST)
