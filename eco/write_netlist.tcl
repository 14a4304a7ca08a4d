# Netlist of a database, for eco/base_nets.py
read_db $::env(ODB)
write_verilog $::env(OUT)
