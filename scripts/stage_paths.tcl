# Failing paths of the tile by stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/kit.tcl

set database $::env(PATHS_DATABASE)
set parasitics $::env(PATHS_PARASITICS)
set table_file $::env(PATHS_TABLE)
set path_limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 100000}]
file delete -force $table_file

proc progress {text} {
    puts "stage-paths: $text"
    flush stdout
}

proc fail {text} {
    progress "FAIL: $text"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] stage_map.tcl]

# Read the slow corner views and the layout
if {![file exists $database]} { fail "$database does not exist" }
read_views slow
read_db $database
progress "read $database"

# Time a placement on estimated wires with ideal clocks, a later stage on its own extraction with the tree
if {$parasitics eq "placement"} {
    read_constraints
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    if {$parasitics ne "" && [file exists $parasitics]} {
        read_spef $parasitics
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set parasitics extracted
    }
}
set period [get_property [get_clocks clk] period]
progress "parasitics $parasitics, constraints $::env(SDC_FILE), period [format %.1f $period] ps"

map_register_edges

# Stage of an endpoint: its register's edge, or port, scan or none
proc endpoint_stage {pin} {
    global instance_edge
    if {[$pin is_top_level_port]} { return port }
    if {[get_property $pin name] eq "SI"} { return scan }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instance_edge $instance]} { return [dict get $instance_edge $instance] }
    return none
}

# Worst slack of every stage, failing or not
set worst [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set edge [endpoint_stage $pin]
    set slack [get_property $end slack]
    if {![dict exists $worst $edge] || $slack < [lindex [dict get $worst $edge] 0]} {
        dict set worst $edge [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
    }
}

# Worst path into every failing endpoint, with the delay of each cell on it
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
progress "[llength $ends] failing endpoints"
set file [open $table_file w]
puts $file [join [list meta database $database] \t]
puts $file [join [list meta parasitics $parasitics] \t]
puts $file [join [list meta sdc $::env(SDC_FILE)] \t]
puts $file [join [list meta period [format %.1f $period]] \t]
puts $file [join [list meta wns [format %.1f [worst_slack -max]]] \t]
puts $file [join [list meta tns [format %.1f [total_negative_slack -max]]] \t]
puts $file [join [list meta failing [llength $ends]] \t]
set logic 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$instance getMaster] getName]]} { incr logic }
}
puts $file [join [list meta cells $logic] \t]
foreach {edge name} $stage_names {
    puts $file [join [list stage $edge $name] \t]
}
dict for {edge found} $worst {
    lassign $found slack start finish
    puts $file [join [list worst $edge [format %.2f $slack] $start $finish] \t]
}
foreach end $ends {
    set pin [get_property $end endpoint]
    set finish [get_full_name $pin]
    set edge [endpoint_stage $pin]
    puts $file [join [list path $edge [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] $finish] \t]

    # Each cell's share of the path: from the arrival at its input pin to that at its last output pin
    set previous_instance ""
    set previous_arrival 0.0
    set cells [dict create]
    set order {}
    foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$point_pin is_top_level_port]} {
            set cell [get_cells -of_objects $point_pin]
            set name [get_full_name $cell]
            if {$name eq $previous_instance} {
                dict set cells $name [expr {[dict get $cells $name] + $arrival - $previous_arrival}]
            } elseif {![dict exists $cells $name]} {
                dict set cells $name 0.0
                lappend order [list $name [get_property $cell ref_name]]
            }
            set previous_instance $name
        } else {
            set previous_instance ""
        }
        set previous_arrival $arrival
    }
    foreach entry $order {
        lassign $entry name master
        puts $file [join [list cell $name $master [format %.2f [dict get $cells $name]]] \t]
    }
}
close $file
progress "wrote $table_file"
