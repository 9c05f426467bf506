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

# Highlight the cells that an ECO record lists, and the nets on their pins, in a frame around them
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
    set file [open $::env(PICTURE_CELLS)]
    set names [lmap line [split [string trim [read $file]] \n] { lindex [split $line \t] 0 }]
    close $file
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no cell $name" }
        gui::highlight_inst $name 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12} continue
            lappend nets $net
        }
    }
    foreach net [lsort -unique [lmap net $nets { $net getName }]] { gui::highlight_net $net 1 }
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    puts "picture: [llength $names] cells and [llength [lsort -unique $nets]] nets highlighted"

    # Frame the highlighted cells, whose places the record gives, with a margin
    if {[info exists ::env(PICTURE_MARGIN)] && $::env(PICTURE_MARGIN) ne ""} {
        set file [open $::env(PICTURE_CELLS)]
        set places [lmap line [split [string trim [read $file]] \n] { lrange [split $line \t] 2 3 }]
        close $file
        set margin $::env(PICTURE_MARGIN)
        lassign $area die_x0 die_y0 die_x1 die_y1
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set area [list [expr {max($die_x0, [tcl::mathfunc::min {*}$xs] - $margin)}] \
                       [expr {max($die_y0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
                       [expr {min($die_x1, [tcl::mathfunc::max {*}$xs] + $margin)}] \
                       [expr {min($die_y1, [tcl::mathfunc::max {*}$ys] + $margin)}]]
    }
}

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} { error "picture: no image written" }
puts "picture: wrote $::env(PICTURE_PNG)"
