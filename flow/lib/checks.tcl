# Flow checks that stop a stage

# Every endpoint timed: no port without a delay, no unclocked register, no untimed data pin
proc check_constraints_complete {} {
    set report $::env(BUILD_DIR)/reports/check_setup.txt
    file mkdir [file dirname $report]
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        puts $text
        error "constraints: gaps in the timing constraints, listed in $report"
    }
    puts "stage: $::env(LEVEL) every endpoint constrained"
}

# Every cell's supply pins on the supply nets, and the grid joined up (to the cells once they are legal)
proc check_supply_connections {{legal 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "stage: $::env(LEVEL) every supply pin connected"
}

# Macros placed, fixed, inside the core, on the site grid, in an orientation they allow, and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend faults "$name is off the site grid"
        }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {$orient ni $allowed} { lappend faults "$name has orientation $orient, outside $allowed" }
        set off_track 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            lassign [track_pattern $layer] origin pitch
            set pin [$iterm getBBox]
            set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
            if {($centre - $origin) % $pitch} { incr off_track }
        }
        if {$off_track} { lappend faults "$name has $off_track signal pins off the routing tracks" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "macro: $fault" }
        error "macros: [llength $faults] faults in macro placement"
    }
    puts "stage: $::env(LEVEL) [expr {[llength $boxes] / 2}] macros legal"
}
