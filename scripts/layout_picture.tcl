# Layout pictures

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
puts "picture: read $::env(PICTURE_DEF)"

# Frame the die, since an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# Hide fill, the crowded lower layers and the supply mesh above M6
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M7 M8 M9} { gui::set_display_controls "Layers/$layer" visible false }

# Route globally for the congestion map, on the level's own signal layers
if {$::env(PICTURE_CONGESTION)} {
    source [file dirname [info script]]/../flow/$::env(PICTURE_LEVEL)/setup.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    global_route -allow_congestion
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} { error "picture: no image written" }
puts "picture: wrote $::env(PICTURE_PNG)"
