# Top routing, 1,200 MHz grade

load_stage cts 1
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Halve the signal tracks of M5 and M6 over the SRAMs for the global router, so that buses go round them: with
# those layers full over the macros, whose own grid straps cross there, detailed routing did not close
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    foreach layer {M5 M6} { set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5 }
}

# Route globally and repair on the global routes
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail and fill
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $fill_cells
check_placement
check_supply_connections 1

# Save ahead of extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing route
