# Tile views for the top, one corner a session

set corner $::env(VIEW_CORNER)
set view_target [expr {[info exists ::env(VIEW_TARGET)] ? $::env(VIEW_TARGET) : "views-tile"}]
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
set lib $views/cpr_tile_$tag.lib
write_timing_model -corner $corner $lib

# Head the view with the target that writes it, in place of the writer's own first comment
set file [open $lib]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text {} text
set file [open $lib w]
puts -nonewline $file "/* cpr_tile timing view at the $corner corner, written by make $view_target from the $::env(VIEW_STAGE) layout */\n$text"
close $file

# Keep the exact shapes near the edge, where the top's wires reach the pins, and close the inside, which the
# top leaves to the tile; grown shapes would merge over the pins
if {$corner eq "slow"} {
    set lef $views/cpr_tile.lef
    write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $lef
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file

    # Collect the signal pin shapes, each with the line that ends its port
    set pins {}
    set pin ""
    for {set number 0} {$number < [llength $lines]} {incr number} {
        set line [lindex $lines $number]
        if {[regexp {^  PIN (\S+)$} $line -> pin]} { set signal 1 }
        if {$pin eq ""} continue
        if {[string match "*USE POWER*" $line] || [string match "*USE GROUND*" $line]} { set signal 0 }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {$signal && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend pins [list $pin $layer $x0 $y0 $x1 $y1]
        }
        if {$line eq "    END"} { set port_end($pin) $number }
        if {$line eq "  END $pin"} { set pin "" }
    }

    # Give each pin the wire of its own that touches it, which the abstract lists as an obstruction: the
    # top's wire ends on the pin, and its end-of-line keep-out would otherwise meet that obstruction
    set moved {}
    set taken {}
    set inside 0
    for {set number 0} {$number < [llength $lines]} {incr number} {
        set line [lindex $lines $number]
        if {$line eq "  OBS"} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
        foreach shape $pins {
            lassign $shape name pin_layer px0 py0 px1 py1
            if {$pin_layer ne $layer || $x0 > $px1 || $x1 < $px0 || $y0 > $py1 || $y1 < $py0} continue
            dict lappend moved $port_end($name) "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
            dict set taken $number 1
            break
        }
    }
    set text {}
    for {set number 0} {$number < [llength $lines]} {incr number} {
        if {[dict exists $moved $number]} { lappend text {*}[dict get $moved $number] }
        if {![dict exists $taken $number]} { lappend text [lindex $lines $number] }
    }
    puts "stage: cpr_tile abstract: [dict size $moved] pins take the [dict size $taken] wires that touch them"

    # List the via cuts near the edge as obstructions. The abstract has no cut layers, and without them the
    # top's router dropped its own via onto a pin 24 nm from the tile's via under it. A level may set how deep
    # the band reaches and how far each listed cut grows on every side (::abstract_cut_band and
    # ::abstract_cut_grow, in um); releases 1.0 and 1.1 list the exact cuts within 0.2 um.
    set tech [ord::get_db_tech]
    set die [[ord::get_db_block] getDieArea]
    set cut_band [expr {[info exists ::abstract_cut_band] ? $::abstract_cut_band : 0.2}]
    set cut_grow [expr {[info exists ::abstract_cut_grow] ? $::abstract_cut_grow : 0}]
    set band [ord::microns_to_dbu $cut_band]
    set grow [ord::microns_to_dbu $cut_grow]
    set cuts {}
    set file [open $::env(BUILD_DIR)/$::env(VIEW_STAGE).def]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {[regexp {^(SPECIAL)?NETS } $line]} { set in_nets 1 }
        if {[regexp {^END (SPECIAL)?NETS} $line]} { set in_nets 0 }
        if {!$in_nets} continue
        if {![regexp {(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+)(?: -?\d+)? \) (\w+)\s*;?\s*$} $line -> x y name]} continue
        if {$x > [$die xMin] + $band && $x < [$die xMax] - $band && $y > [$die yMin] + $band && $y < [$die yMax] - $band} {
            continue
        }
        set via [$tech findVia $name]
        if {$via eq "NULL"} continue
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
            dict lappend cuts [$layer getName] [format "      RECT  %s %s %s %s ;" \
                [ord::dbu_to_microns [expr {$x + [$box xMin] - $grow}]] [ord::dbu_to_microns [expr {$y + [$box yMin] - $grow}]] \
                [ord::dbu_to_microns [expr {$x + [$box xMax] + $grow}]] [ord::dbu_to_microns [expr {$y + [$box yMax] + $grow}]]]
        }
    }
    close $file
    set obstruction [lsearch -exact $text "  OBS"]
    if {$obstruction < 0} { error "views: the abstract has no OBS section" }
    set count 0
    dict for {layer rects} $cuts {
        set text [linsert $text [incr obstruction] "    LAYER $layer ;" {*}[lsort -unique $rects]]
        incr obstruction [llength [lsort -unique $rects]]
        incr count [llength [lsort -unique $rects]]
    }
    set grown [expr {$grow > 0 ? ", grown by $cut_grow um," : ""}]
    puts "stage: cpr_tile abstract: $count via cuts within $cut_band um of the edge$grown listed as obstructions"

    # Head the abstract with the target that writes it
    if {[string match "#*" [lindex $text 0]]} { set text [lrange $text 1 end] }
    set text [linsert $text 0 "# cpr_tile abstract, written by make $view_target from the $::env(VIEW_STAGE) layout"]

    # Allow the mirrored and turned copies of the north row, which the abstract does not declare
    set file [open $lef w]
    puts -nonewline $file [regsub {(\n\s*CLASS BLOCK ;)} [join $text \n] "\\1\n  SYMMETRY X Y ;"]
    close $file
}
puts "stage: cpr_tile views for the $corner corner from $::env(VIEW_STAGE)"
