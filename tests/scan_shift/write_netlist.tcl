# Scan-stitched netlist of a placed database, for the shift simulation
read_db $::env(SHIFT_ODB)
write_verilog $::env(SHIFT_NETLIST)
