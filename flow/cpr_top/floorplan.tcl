# Top floorplan

read_views
read_verilog $::env(BUILD_DIR)/synth.v
link_design cpr_top
read_constraints

# Size the die from the tile and SRAM outlines
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "floorplan: no view of $name" }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size cpr_tile] tile_width tile_height
lassign [master_size fakeram7_64x256] sram_width sram_height
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# The tile pitch is a whole number of the steps that keep a tile's pins on their tracks, so that every tile of
# a row moves alike onto the tracks and no channel grows past tile_channel
set tile_step [ord::dbu_to_microns [dict get [macro_grid_step [[ord::get_db] findMaster cpr_tile] 0] x]]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] $tile_step]
set tile_gap [expr {$tile_pitch - $tile_width}]
puts [format "stage: cpr_top tile pitch %.3f um in steps of %.3f um, channels %.3f um" $tile_pitch $tile_step $tile_gap]
set die_width [expr {2 * $die_margin_x + 3 * $tile_pitch + $tile_width}]
set spine_height [expr {2 * ($sram_gap + $sram_height) + $center_channel}]
set die_height [snap [expr {2 * ($die_margin_y + $tile_height) + $spine_height} + $row_height] $row_height]
set die_width [snap $die_width $site_width]

# Hold the die to the outline frozen with the RTL
lassign $frozen_outline frozen_width frozen_height
if {$die_width > $frozen_width + 1e-6 || $die_height > $frozen_height + 1e-6} {
    error [format "floorplan: the die of %.2f x %.2f um outgrows the frozen outline of %.2f x %.2f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "stage: cpr_top die %.2f x %.2f um" $die_width $die_height]
set track_step [dict get [macro_grid_step [[ord::get_db] findMaster cpr_tile]] x]
if {[ord::microns_to_dbu $tile_pitch] % $track_step} {
    error "floorplan: the tile pitch $tile_pitch um is no multiple of the tracks' step of [ord::dbu_to_microns $track_step] um"
}

# Place tiles 0 to 3 in the south row from west to east, and 4 to 7 in the north row from east to west, turned
set south_y [snap $die_margin_y $row_height]
set north_y [snap [expr {$die_height - $die_margin_y - $tile_height}] $row_height]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$die_margin_x + $column * $tile_pitch}]
    place_macro_on_tracks u_tile$column $x $south_y R0
    place_macro_on_tracks u_tile[expr {7 - $column}] $x $north_y R180
}

# Place each SRAM pair over the channel of its tile pair, bank A mirrored so both face the register column
set sram_rows [dict create \
    u_column0 [list [expr {$south_y + $tile_height + $sram_gap}] 0] \
    u_column1 [list [expr {$south_y + $tile_height + $sram_gap}] 2] \
    u_column2 [list [expr {$north_y - $sram_gap - $sram_height}] 2] \
    u_column3 [list [expr {$north_y - $sram_gap - $sram_height}] 0]]
dict for {column place} $sram_rows {
    lassign $place y first_tile
    set centre [expr {$die_margin_x + $first_tile * $tile_pitch + $tile_width + $tile_gap / 2.0}]
    set y [snap $y $row_height]
    set a_x [snap [expr {$centre - $register_column / 2.0 - $sram_width}] $site_width]
    set b_x [snap [expr {$centre + $register_column / 2.0}] $site_width]
    place_macro_on_tracks $column.u_bank_a.u_macro $a_x $y MY
    place_macro_on_tracks $column.u_bank_b.u_macro $b_x $y R0
}

puts "stage: cpr_top tiles and SRAMs placed"

# Place taps and end caps around the macros
set tap_cell TAPCELL_ASAP7_75t_$::env(PRIMARY_TAG)
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the tile channels plain: drop their row pieces with the taps on them, and block them
set block [ord::get_db_block]
set channels {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile7 u_tile6 u_tile5} {
    set box [[$block findInst $name] getBBox]
    lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + [ord::microns_to_dbu $tile_gap]}] [$box yMax]]
}
proc inside_any {box areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
foreach row [$block getRows] {
    if {[inside_any [$row getBBox] $channels]} { odb::dbRow_destroy $row }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [inside_any [$inst getBBox] $channels]} { odb::dbInst_destroy $inst }
}
foreach channel $channels {
    create_blockage -region [lmap value $channel { ord::dbu_to_microns $value }]
}

# Keep cells out of the SRAM halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
                                  [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
}

# Build the supply grid
source [file join [file dirname [info script]] pdn.tcl]

puts "stage: cpr_top supply grid built"

# Place the pins by function
source [file join [file dirname [info script]] pins.tcl]
puts "stage: cpr_top pins placed"

# Swap in scan flip-flops
swap_scan_flops

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
check_macros
check_supply_connections
save_stage floorplan
