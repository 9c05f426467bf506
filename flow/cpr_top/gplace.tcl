# Top global placement

load_stage floorplan

# Place once for wire length, to order the scan chains by location
global_placement -density $place_density
stitch_top_chains $scan_chains $tile_chains

# Place again for timing, with the chains in
global_placement -timing_driven -incremental -density $place_density

# Stop on gaps in constraints, macros or supply
check_constraints_complete
check_macros
check_supply_connections

estimate_parasitics -placement
report_stage_timing gplace
save_stage gplace
