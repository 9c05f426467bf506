# Top settings

# Floorplan
set tile_channel 10
set die_margin_x 15.12
set die_margin_y 1.08
set frozen_outline {490.428 260.28}
set sram_gap 2.16
set center_channel 50
set register_column 24
set macro_halo 2
set site asap7sc7p5t

# Pins
set symbol_pin_layer M4
set edge_pin_layer M7

# Taps and supply
set tap_distance 25
set supply_pin_layer M9

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan
set scan_chains 8
set tile_chains 4

# Placement
set place_density 0.6

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# SRAM clocks: lead on the registers at the fast corner, buffer, and tree nets to try for each
set sram_clock_lead 50
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_tap_tries 30
set hold_margin 5

# Repair setup past zero, since a repair to zero left the ports' paths within 4 ps of the clock
set setup_margin 15

# Fill, in every flavour in use, since each needs its own
set fill_cells {}
foreach tag $::env(VT_TAGS) {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
