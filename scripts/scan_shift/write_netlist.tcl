# Scan shift netlist

read_db $::env(SCAN_SHIFT_ODB)
puts "scan shift: writing $::env(SCAN_SHIFT_NETLIST)"
write_verilog $::env(SCAN_SHIFT_NETLIST)
