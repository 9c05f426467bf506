# Netlist and parasitics of a routed level

set database $::env(LEVEL_DATABASE)
set netlist $::env(LEVEL_NETLIST)
set parasitics $::env(LEVEL_PARASITICS)
file mkdir [file dirname $netlist]

read_db $database
puts "level: read $database"

# Rename each net that keeps a port's name but no longer reaches that port (an old tie-off left by scan
# stitching), because the netlist would rename it and the parasitics would not
set block [ord::get_db_block]
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        set name [$net getName]
        $net rename [regsub -all {[\[\]]} $name _]detached
        puts "level: net $name no longer reaches its port, renamed [$net getName]"
    }
}

# Write the netlist without fill, decap and tap cells, which have no logic
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist
puts "level: wrote $netlist"

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
puts "level: wrote $parasitics"
