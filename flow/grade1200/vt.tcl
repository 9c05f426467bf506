# Threshold flavours of a grade level

# Count the logic cells of each flavour, leaving out fill, decap and taps
proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach instance [[ord::get_db_block] getInsts] {
        set master [[$instance getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} { dict incr counts $tag }
    }
    return $counts
}

# Report the SLVT share with every saved stage
rename save_stage save_stage_without_vt
proc save_stage {stage} {
    save_stage_without_vt $stage
    set counts [vt_counts]
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    puts [format "stage: %s %s LVT %d RVT %d SLVT %d of %d cells, SLVT share %.2f%%" $::env(LEVEL) $stage \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Swap cells of the worst path under the margin, into the given ends or any, to SLVT, the slowest first, until no
# path is under it. A path with no cell left to swap is reported and passed over. The stock repair, given SLVT, also swapped cells on paths that
# met (1,348 cells for 17 failing ends).
proc repair_with_slvt {{margin 0} {ends {}} {limit 2000}} {
    set swapped 0
    set kept {}
    set to [expr {[llength $ends] ? [list -to $ends] : {}}]
    while {$swapped < $limit} {
        set end ""
        foreach candidate [find_timing_paths -path_delay max {*}$to -group_path_count [expr {[llength $kept] + 1}] -slack_max $margin] {
            if {[get_full_name [get_property $candidate endpoint]] ni $kept} {
                set end $candidate
                break
            }
        }
        if {$end eq ""} break

        # Take the path's cell with the longest delay that has an SLVT twin
        set best ""
        set longest 0.0
        set previous ""
        set previous_arrival 0.0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![$pin is_top_level_port]} {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {$name eq $previous && $arrival - $previous_arrival > $longest} {
                    set master [get_property $cell ref_name]
                    if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} $master -> base]
                        && [get_lib_cells -quiet */${base}_ASAP7_75t_SL] ne ""} {
                        set best $name
                        set twin ${base}_ASAP7_75t_SL
                        set longest [expr {$arrival - $previous_arrival}]
                    }
                }
                set previous $name
            } else {
                set previous ""
            }
            set previous_arrival $arrival
        }
        if {$best eq ""} {
            set finish [get_full_name [get_property $end endpoint]]
            puts [format "stage: %s SLVT repair: %s keeps %.1f ps with no cell left to swap" $::env(LEVEL) $finish [get_property $end slack]]
            lappend kept $finish
            continue
        }
        replace_cell $best $twin
        incr swapped
    }
    puts [format "stage: %s SLVT repair to %.1f ps swapped %d cells to SLVT, worst setup slack %.1f ps" $::env(LEVEL) $margin \
        $swapped [worst_slack -max]]
}
