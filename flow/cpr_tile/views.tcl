# Tile views for the top, one corner a session

set corner $::env(VIEW_CORNER)
read_views [list $corner]
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb

# Leave out the port drivers, which the top's own cells replace
set sdc $::env(BUILD_DIR)/views.sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set routed [expr {$::env(VIEW_STAGE) in {route eco final}}]
set ::clock_tree_built 0
if {$routed || $::env(VIEW_STAGE) eq "cts"} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
read_constraints $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Time a routed tile on its extracted wires, an earlier stage on estimates
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set views $::env(BUILD_DIR)/views
file mkdir $views
set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner $views/cpr_tile_$tag.lib

# Keep the exact shapes near the edge, where the top's wires reach the pins, and close the inside, which the
# top leaves to the tile; grown shapes would merge over the pins. Allow the mirrored and turned copies of the
# north row, which the abstract does not declare.
if {$corner eq "slow"} {
    set lef $views/cpr_tile.lef
    write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set file [open $lef w]
    puts -nonewline $file [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
    close $file
}
puts "stage: cpr_tile views for the $corner corner from $::env(VIEW_STAGE)"
