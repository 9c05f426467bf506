# Tile settings

# Floorplan
set core_utilization 0.62
set placement_growth 1.04
set core_aspect 0.5
set core_margin 1.08
set frozen_outline {107.676 55.08}
set site asap7sc7p5t

# Pins
set spine_pin_layer M5
set link_pin_layer M4
set link_pin_pitch 0.192

# Taps and supply
set tap_distance 25
set supply_pin_layer M6

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Scan
set scan_chains 4

# Placement
set place_density 0.68

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 5

# Abstract for the top: exact shapes this far from the edge
set abstract_edge_detail 1

# Fill, in every flavour in use, since each needs its own
set fill_cells {}
foreach tag $::env(VT_TAGS) {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
