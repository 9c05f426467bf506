# Top timing ECO on the routed database, 1,200 MHz grade

load_stage route 1
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Halve the signal tracks of M5 and M6 over the SRAMs for the global router, so that buses go round them: with
# those layers full over the macros, whose own grid straps cross there, detailed routing did not close
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    foreach layer {M5 M6} { set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5 }
}

# Make room, repair, and route what changed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# Give the paths under 10 ps SLVT cells: the configuration read and a few output port paths missed by up to 7 ps.
# Sign-off timed the configuration read 5.7 ps worse than this stage, whose reference register for the port
# budgets arrives 12.7 ps earlier, and routing the swapped cells cost another 1.2 ps.
repair_with_slvt 10

# Give the symbol outputs 25 ps. Flat timing counts their 355 ps from a tile register that the clock reaches 19.5 ps
# before this stage's reference register, and found sym_out_data[928] at -10.2 ps where this stage had +9.3 ps.
repair_with_slvt 25 [get_ports sym_out_*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $fill_cells
check_placement
check_supply_connections 1

# Save ahead of extraction, which drops the router's patches
save_stage eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing eco
