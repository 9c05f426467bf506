# Top routing

load_stage cts 1
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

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
