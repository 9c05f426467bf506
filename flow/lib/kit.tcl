# Views, constraints and stage databases

proc read_views {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] { read_lef $lef }
    set libraries [dict create slow LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES]
    foreach corner $corners {
        foreach lib [concat $::env([dict get $libraries $corner]) [macro_libs $corner]] { read_liberty -corner $corner $lib }
    }
}

# Macro Liberty for a corner: the SRAM's typical view serves all, a hardened tile has one a corner
proc macro_libs {corner} {
    set libs {}
    foreach lib $::env(MACRO_LIB_FILES) {
        if {[regexp {_(ss|tt|ff)\.lib$} $lib -> view]} {
            if {$view ne [dict get {slow ss typical tt fast ff} $corner]} continue
        }
        lappend libs $lib
    }
    return $libs
}

# Read the mode's constraints, failing on any object query that matches nothing
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::env(SDC_FILE) }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [format {
            set found [::flow_query_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: %1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
    if {$failed} { error $message }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Load a saved stage; behind the tree the budgets follow the clock arrival, so the constraints are read again
proc load_stage {stage {tree_built 0}} {
    read_views
    read_db $::env(BUILD_DIR)/$stage.odb
    if {$tree_built} {
        set ::clock_tree_built 1
        set_propagated_clock [all_clocks]
    }
    read_constraints
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {stage} {
    write_db $::env(BUILD_DIR)/$stage.odb
    write_def $::env(BUILD_DIR)/$stage.def
    puts "stage: $::env(LEVEL) $stage saved"
}

# Timing summary at both corners
proc report_stage_timing {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$stage.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
    foreach corner {slow fast} {
        set wns [worst_slack -max -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "stage: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $::env(LEVEL) $stage $corner $wns $tns $hold]
    }
    report_design_area
}
