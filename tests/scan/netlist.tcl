# Netlist for the scan simulation

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SCAN_NETLIST)"
