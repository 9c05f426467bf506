# Functional ECO on a routed database

set ::eco_added {}
set ::eco_touched {}
set ::eco_start_cells {}
set ::eco_start_nets {}
set ::eco_clock_port clk

# Note the cells of the start database, which keep their places
proc eco_note_start {} {
    set ::eco_start_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::eco_start_cells [$inst getName] 1 }
    set ::eco_start_nets [dict create]
    foreach net [[ord::get_db_block] getNets] { dict set ::eco_start_nets [$net getName] 1 }
    puts "stage: $::env(LEVEL) start database holds [dict size $::eco_start_cells] cells"
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

# Net on an instance's pin, which must exist
proc eco_pin_net {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is open" }
    return $net
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "eco: the name $name is taken" }
    return [odb::dbNet_create $block $name]
}

# Centre of an instance, in microns
proc eco_centre {name} {
    set box [[eco_inst $name] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Point a share of the way from one place to another
proc eco_between {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
}

# Add a cell at a rough place, with its pins on the nets given; legalization moves it later
proc eco_cell {name master pins location} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: cell $name would share its name with a net" }
    set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot add $name" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
        lappend ::eco_touched $net
    }
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $name
    return $inst
}

# Move an existing pin to another net
proc eco_reconnect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_touched $old
    }
    $iterm connect $net
    lappend ::eco_touched $net
}

# Clock or scan enable net of the nearest flip-flop whose net still has room under the fanout limit
proc eco_nearest_net {location pin pattern {fanout 24}} {
    lassign $location x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        if {[lsearch -exact $::eco_added [$inst getName]] >= 0} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $fanout} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no $pin net with room near $location" }
    return $best
}

# Whether a clock net reaches the clock port through buffers and inverters alone, with no clock gate
proc eco_ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::eco_clock_port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return 0 }
    }
    return 0
}

# Clock net of the nearest flip-flop on the ungated clock whose net still has room under the fanout limit
proc eco_nearest_ungated_clock {location {fanout 24}} {
    lassign $location x y
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::eco_start_cells [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $fanout} continue
        lassign [$inst getLocation] ix iy
        lappend candidates [list [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}] $net]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set net [lindex $candidate 1]
        if {![info exists ::eco_ungated_nets([$net getName])]} { set ::eco_ungated_nets([$net getName]) [eco_ungated $net] }
        if {$::eco_ungated_nets([$net getName])} { return $net }
    }
    error "eco: no ungated clock net with room near $location"
}

# Name of one bit of a register as synthesis writes it into the database, its bit index escaped, so that the
# netlist, the parasitics and the timing views of every tool spell it alike
proc eco_register_name {register index suffix} {
    return "$register\\\[$index\\\]$suffix"
}

# Add a scan flip-flop with its clock and scan enable taken from its neighbours; the clock pattern names the
# flip-flops to take the clock from, or is "ungated" for the nearest on the ungated clock
proc eco_flop {name master d clock_pattern location} {
    if {$clock_pattern eq "ungated"} {
        set clock [eco_nearest_ungated_clock $location]
    } else {
        set clock [eco_nearest_net $location CLK $clock_pattern]
    }
    set enable [eco_nearest_net $location SE *]
    set inst [eco_cell $name $master [list D $d CLK $clock SE $enable] $location]
    set qn [eco_net [regsub -all {[][$]} "[string map {\\ {}} $name]_QN" _]]
    [$inst findITerm QN] connect $qn
    return $inst
}

# Chain new flip-flops into a scan chain just ahead of an existing one, so that every chain keeps its last flop
proc eco_scan_insert {flops before} {
    set si [[eco_inst $before] findITerm SI]
    set previous [$si getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        lappend ::eco_touched $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $si disconnect
    $si connect $previous
    lappend ::eco_touched $previous
    puts "stage: $::env(LEVEL) scan: [llength $flops] flip-flops chained ahead of $before"
}

# Place the new cells legally without moving a cell of the start database, and outside the given keep-out
# boxes (microns)
proc eco_legalize {{keep_out {}}} {
    set blockages {}
    foreach box $keep_out {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    }
    set held {}
    set free 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::eco_start_cells [$inst getName]]} {
            incr free
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    puts "stage: $::env(LEVEL) $free new cells placed, [llength $held] held in place"
    foreach name $::eco_added {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { puts "stage: $::env(LEVEL) added cell $name was removed by repair" }
    }
}

# Drop the wires of every net whose pins changed, so that the router joins them anew
proc eco_drop_wires {} {
    set count 0
    foreach net [lsort -unique $::eco_touched] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "stage: $::env(LEVEL) wires dropped on $count changed nets"
}

# Cells that the run added, by the edits or by repair, for the record
proc eco_report_cells {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_start_cells [$inst getName]]} continue
        if {[string match FILLER* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $out
}

# Keep every cell and net of the start database out of the repairs, but for the nets that the edit changed,
# so that buffering and sizing act on the edit alone
proc eco_hold_start {} {
    set ::eco_held {}
    set touched [dict create]
    foreach net $::eco_touched { dict set touched [$net getName] 1 }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::eco_start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend ::eco_held $inst
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
        if {![dict exists $::eco_start_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend ::eco_held $net
    }
    puts "stage: $::env(LEVEL) start design held out of repair: [llength $::eco_held] cells and nets"
}

proc eco_release_start {} {
    foreach object $::eco_held { $object setDoNotTouch 0 }
    set ::eco_held {}
}

# Centre of the cells whose names match a pattern, in microns
proc eco_centroid {pattern} {
    set count 0
    set x 0
    set y 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [eco_centre [$inst getName]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
    }
    if {!$count} { error "eco: no cell matches $pattern" }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Centre of a hardened block's pin, in microns
proc eco_pin_centre {name pin} {
    set box [[[eco_inst $name] findITerm $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Boxes around every instance of a hardened block, grown by a margin, where the wires to its pins crowd the
# rows (microns)
proc eco_block_margins {master margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
                            [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
    }
    return $boxes
}

# Chain each new flip-flop into the scan chain just ahead of the nearest flip-flop of the start database, one
# each, so that no scan wire runs far and every chain keeps its last flop
proc eco_scan_insert_each {flops} {
    set used [dict create]
    foreach inst $flops {
        lassign [eco_centre [$inst getName]] fx fy
        set best ""
        set best_distance 0
        foreach other [[ord::get_db_block] getInsts] {
            if {![string match SDFH* [[$other getMaster] getName]]} continue
            if {![dict exists $::eco_start_cells [$other getName]] || [dict exists $used [$other getName]]} continue
            if {[[$other findITerm SI] getNet] eq "NULL"} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs([ord::dbu_to_microns $ox] - $fx) + abs([ord::dbu_to_microns $oy] - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no scan flip-flop to chain [$inst getName] ahead of" }
        dict set used [$best getName] 1
        eco_scan_insert [list $inst] [$best getName]
    }
}

# Violations that the router's report lists
proc eco_route_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
