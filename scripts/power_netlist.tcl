# Netlist of a top database for the workload simulation
read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)
puts "power_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(POWER_NETLIST)"
