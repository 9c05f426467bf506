# Pin placement by port function

# Bits of the ports whose base name matches, in ascending bit order
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} continue
        if {![string match $pattern $base]} continue
        if {$index eq ""} { set index 0 }
        lappend bits [list $base $index $name]
    }
    return [lmap bit [lsort -index 1 -integer [lsort -index 0 $bits]] { lindex $bit 2 }]
}

# Supply shapes on a layer, as {low high} along the given axis
proc supply_spans {layer axis} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$axis eq "x"} {
                    lappend spans [list [$box xMin] [$box xMax]]
                } else {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $spans
}

# Track positions of a layer between low and high (microns), clear of the supply shapes
proc free_tracks {layer axis low high} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {[$tech_layer getWidth] + [$tech_layer getSpacing]}]
    set spans [supply_spans $layer $axis]
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set clear 1
        foreach span $spans {
            if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# Spread pins in the given order over free tracks of one edge
proc place_pin_row {names layer edge low high} {
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set tracks [free_tracks $layer $axis $low $high]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "pins: $count pins do not fit on the $edge edge ([llength $tracks] free tracks on $layer)"
    }
    set die [[ord::get_db_block] getDieArea]
    set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
    set slot 0
    foreach name $names {
        set track [ord::dbu_to_microns [lindex $tracks [expr {int(round($slot * $step))}]]]
        switch $edge {
            north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr slot
    }
}

# Place pins at fixed track positions, one a position
proc place_pins_at {names layer edge positions} {
    set die [[ord::get_db_block] getDieArea]
    foreach name $names position $positions {
        if {$name eq ""} continue
        set x [ord::dbu_to_microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $position] -force_to_die_boundary
    }
}

proc check_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
    }
    if {[llength $loose]} { error "pins: [llength $loose] ports left unplaced, such as [lrange $loose 0 4]" }
}

# Greatest common divisor
proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

# Track origin and pitch of a layer, across its preferred direction, in database units
proc track_pattern {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Steps of a macro's place, in database units, that keep the corner on the site grid and every signal pin on a
# track of its layer: a dict with keys x and y, and the track pitch along each axis under pitch_x and pitch_y.
# With use_tracks 0 the layers' pitches from the technology stand in for the track grid, which does not exist
# before the floorplan.
proc macro_grid_step {master {use_tracks 1}} {
    set block [ord::get_db_block]
    if {$use_tracks} {
        set site [[lindex [$block getRows] 0] getSite]
    } else {
        set site NULL
        foreach lib [[ord::get_db] getLibs] {
            set site [$lib findSite $::site]
            if {$site ne "NULL"} break
        }
        if {$site eq "NULL"} { error "floorplan: no site $::site" }
    }
    set step [dict create x [$site getWidth] y [$site getHeight]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
                set pitch [expr {$use_tracks ? [lindex [track_pattern $layer] 1] : [$layer getPitch]}]
                set now [dict get $step $axis]
                dict set step $axis [expr {$now / [gcd $now $pitch] * $pitch}]
                dict set step pitch_$axis $pitch
            }
        }
    }
    return $step
}

# Place a macro near x y (microns, lower left corner), with every signal pin on a track of its layer and the
# corner on the site grid, inside the core
proc place_macro_on_tracks {name x y orientation} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # Steps that keep both grids: the site and every pin layer's track pitch
    set site [[lindex [$block getRows] 0] getSite]
    set step [macro_grid_step [$inst getMaster]]
    foreach axis {x y} {
        if {[dict exists $step pitch_$axis]} { set track_pitch($axis) [dict get $step pitch_$axis] }
    }

    # Move along the tracks to the nearest place on the site grid that stays in the core
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set at [dict create x [$box xMin] y [$box yMin]]
    set low [dict create x [$core xMin] y [$core yMin]]
    set room [dict create x [expr {[$core xMax] - [$box xMax]}] y [expr {[$core yMax] - [$box yMax]}]]
    foreach axis {x y} {
        set site_step [expr {$axis eq "x" ? [$site getWidth] : [$site getHeight]}]
        set pitch [expr {[info exists track_pitch($axis)] ? $track_pitch($axis) : $site_step}]
        set best ""
        for {set move [expr {-[dict get $step $axis]}]} {$move <= [dict get $step $axis]} {incr move $pitch} {
            set place [expr {[dict get $at $axis] + $move}]
            if {($place - [dict get $low $axis]) % $site_step} continue
            if {$place < [dict get $low $axis] || $move > [dict get $room $axis]} continue
            if {$best eq "" || abs($move) < abs($best)} { set best $move }
        }
        if {$best eq ""} { error "floorplan: no place for $name on the tracks and sites along $axis" }
        dict set at $axis [expr {[dict get $at $axis] + $best}]
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [ord::dbu_to_microns [dict get $at x]] [ord::dbu_to_microns [dict get $at y]]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Keep each port net that runs to one cell alone, as buffer_ports left it, so that later repairs hang no logic
# on a port
proc hold_port_buffers {} {
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "stage: $::env(LEVEL) port nets held to their buffers: $held"
}
