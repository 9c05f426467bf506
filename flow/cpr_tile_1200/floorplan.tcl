# Tile floorplan, 1,200 MHz grade

read_views
read_verilog $::env(BUILD_DIR)/synth.v
link_design cpr_tile
read_constraints

# Size the core for the target utilization after placement, counting the flip-flops at their scan size
# and leaving room for taps, port buffers and repair
set cell_area [scan_cell_area]
set core_width [expr {sqrt($cell_area * $placement_growth / $core_utilization / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]

# Fit the core inside the outline frozen with the RTL, which the top's floorplan counts on
lassign $frozen_outline frozen_width frozen_height
set rows [expr {min($rows, int(floor(($frozen_height - 2 * $core_margin) / $row_height + 1e-6)))}]
set sites [expr {min($sites, int(floor(($frozen_width - 2 * $core_margin) / $site_width + 1e-6)))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "stage: cpr_tile core %.2f x %.2f um for %.0f um2 of cells" \
    [expr {$sites * $site_width}] [expr {$rows * $row_height}] $cell_area]

# Place taps and end caps
set tap_cell TAPCELL_ASAP7_75t_$::env(PRIMARY_TAG)
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the supply grid
source $flow_dir/cpr_tile/pdn.tcl

# Place the pins by function
source $flow_dir/cpr_tile_1200/pins.tcl

# Swap in scan flip-flops
swap_scan_flops

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
check_supply_connections
save_stage floorplan
