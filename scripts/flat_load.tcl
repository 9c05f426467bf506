# Flat top with every tile's routed netlist and parasitics

set tiles [lmap index {0 1 2 3 4 5 6 7} { format u_tile%d $index }]

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
    if {![file exists $::env($name)]} { error "flat: $name $::env($name) does not exist" }
}

# Read the views of each corner; the SRAM's typical view serves every corner
define_corners {*}$corners
foreach lef [concat $::env(LEF_FILES) $::env(SRAM_LEF)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
if {"fast" in $corners} {
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}
foreach corner $corners { read_liberty -corner $corner $::env(SRAM_LIB) }
progress "views read"

# Link the top with the tile's netlist in place of its abstract
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier cpr_top
progress "linked [llength [get_cells -hierarchical *]] cells"

# Annotate the top's parasitics and each tile's under its instance
foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach tile $tiles { read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF) }
}
report_parasitic_annotation
progress "parasitics read"

# Read the mode's constraints behind the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
progress "constraints $::env(FLAT_SDC) read"
