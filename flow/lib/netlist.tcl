# Netlist of a saved stage

read_db $::env(NETLIST_DATABASE)

# Write it without fill, decap and tap cells, which have no logic
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE)"
