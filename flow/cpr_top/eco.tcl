# Top timing ECO on the routed database

load_stage route 1
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Make room, repair, and route what changed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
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
