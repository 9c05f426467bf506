# Stage table of the tile pipeline

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/kit.tcl

set database $::env(STAGE_DATABASE)
set parasitics $::env(STAGE_PARASITICS)
set table_file $::env(STAGE_TABLE)
set paths_file $::env(STAGE_PATHS)
file delete -force $table_file $paths_file

proc progress {text} {
    puts "stage-table: $text"
    flush stdout
}

proc fail {text} {
    progress "FAIL: $text"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] stage_map.tcl]

# Read the slow corner views and the routed tile
if {![file exists $database]} { fail "$database does not exist" }
read_views slow
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
progress "read $database"

# Annotate the parasitics of the layout, extracting them when no SPEF is given
if {$parasitics ne "" && [file exists $parasitics]} {
    read_spef $parasitics
    set parasitics_source $parasitics
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics_source extracted
}
progress "parasitics: $parasitics_source"

# Stop on any net with loads but no parasitics, the sign of a SPEF from another layout
report_parasitic_annotation -report_unannotated > $paths_file.annotation
set file [open $paths_file.annotation]
set annotation [read $file]
close $file
file delete $paths_file.annotation
if {![regexp {Found \d+ unannotated} $annotation]} { fail "no annotation report" }
set bare 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
    if {[get_ports -quiet $driver] ne ""} { incr bare; continue }
    set driver_pin [get_pins -quiet $driver]
    if {$driver_pin eq ""} continue
    set net [get_nets -quiet -of_objects $driver_pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
if {$bare || [regexp {Found ([1-9]\d*) partially} $annotation]} {
    fail "$bare loaded nets have no parasitics in $parasitics_source"
}

# Constrain the routed tile behind its clock tree. Paths from and to its ports are left to the flat top, where
# they run between registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
progress "constraints $::env(SDC_FILE), period [format %.1f $period] ps"

# Map every register and clock gate to exactly one edge
map_register_edges

# Sort every timed endpoint into its stage
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
set stage_ends [dict create]
set scan_ends {}
set output_ends 0
set timed [dict create]
foreach end $ends {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
        set port [get_full_name $pin]
        set edge ""
        foreach {pattern port_edge} $port_edges {
            if {[string match $pattern $port]} { set edge $port_edge; break }
        }
        if {$edge eq ""} { fail "output $port in no stage" }
        if {$edge eq "scan"} { lappend scan_ends $end } else { incr output_ends }
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin name] eq "SI"} { lappend scan_ends $end; continue }
    if {![dict exists $instance_edge $instance]} { fail "endpoint [get_full_name $pin] is on no register of the table" }
    dict set timed $instance 1
    dict lappend stage_ends [dict get $instance_edge $instance] $end
}
set untimed [lsort [lmap name [dict keys $instance_edge] { if {[dict exists $timed $name]} continue; set name }]]
progress "[llength $ends] endpoints, [llength $scan_ends] on scan paths, $output_ends data outputs,\
    [llength $untimed] registers without a timed input"

foreach edge [dict keys $stage_names] {
    if {![dict exists $stage_ends $edge]} { fail "stage $edge has no endpoint" }
}

# Worst path from a register of the tile into each stage
set internal [find_timing_paths -from [all_registers] -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
set stage_internal [dict create]
foreach end $internal {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || [get_property $pin name] eq "SI"} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $instance_edge $instance]} { fail "endpoint [get_full_name $pin] is on no register of the table" }
    dict lappend stage_internal [dict get $instance_edge $instance] $end
}

# The path ends are read out before any report runs, because a report frees them
set worst_paths {}
set internal_slack ""
foreach edge [lsort -integer [dict keys $stage_names]] {
    set count [llength [dict get $stage_ends $edge]]
    if {![dict exists $stage_internal $edge]} {
        lappend worst_paths [list $edge $count 0 "" "" "" ""]
        continue
    }
    set group [dict get $stage_internal $edge]
    set worst [lindex $group 0]
    foreach end $group {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set slack [get_property $worst slack]
    if {$internal_slack eq "" || $slack < $internal_slack} { set internal_slack $slack }
    lappend worst_paths [list $edge $count [llength $group] $slack [get_property [$worst path] arrival] \
        [get_property $worst startpoint] [get_property $worst endpoint]]
}

set scan_slack ""
set scan_ports 0
foreach end $scan_ends {
    set slack [get_property $end slack]
    if {$scan_slack eq "" || $slack < $scan_slack} { set scan_slack $slack }
    if {[[get_property $end endpoint] is_top_level_port]} { incr scan_ports }
}
set endpoint_count [llength $ends]
set scan_count [llength $scan_ends]

# Read the launch clock of a path off its report
proc path_launch {start finish} {
    report_checks -path_delay max -from $start -to $finish -digits 3 > $::paths_file.last
    set file [open $::paths_file.last]
    set text [read $file]
    close $file
    set file [open $::paths_file a]
    puts -nonewline $file $text
    close $file

    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value]} { return $value }
    }
    fail "no launch clock in the report of [get_full_name $start] -> [get_full_name $finish]"
}

# Delay of each worst path from the clock pin of its launching register, clock-to-output included
set rows {}
foreach path $worst_paths {
    lassign $path edge count internal_count slack arrival start finish
    if {$internal_count == 0} {
        lappend rows [list $edge $count 0 "" "" "" ""]
        progress [format "stage %2d %5d ends, none from a register of the tile" $edge $count]
        continue
    }
    set delay [expr {$arrival - [path_launch $start $finish]}]
    set start [get_full_name $start]
    set finish [get_full_name $finish]
    lappend rows [list $edge $count $internal_count $slack $delay $start $finish]
    progress [format "stage %2d %5d ends, %5d from registers of the tile, slack %6.1f, delay %6.1f, %s -> %s" \
        $edge $count $internal_count $slack $delay $start $finish]
}

# Write the table for the record
set file [open $table_file w]
puts $file [join [list meta database $database] \t]
puts $file [join [list meta parasitics $parasitics_source] \t]
puts $file [join [list meta sdc $::env(SDC_FILE)] \t]
puts $file [join [list meta period [format %.1f $period]] \t]
puts $file [join [list meta band_share $band_share] \t]
puts $file [join [list meta wns [format %.1f $internal_slack]] \t]
puts $file [join [list meta endpoints $endpoint_count] \t]
puts $file [join [list meta scan [expr {$scan_count - $scan_ports}] $scan_ports [format %.1f $scan_slack]] \t]
puts $file [join [list meta untimed {*}$untimed] \t]
foreach row $rows {
    lassign $row edge count internal_count slack delay start finish
    set groups [lsort -unique [lmap row [expr {[dict exists $row_used $edge] ? [dict get $row_used $edge] : {}}] {
        string map [list {[S]} "\[$edge\]"] $row
    }]]
    set slack [expr {$slack eq "" ? "" : [format %.1f $slack]}]
    set delay [expr {$delay eq "" ? "" : [format %.1f $delay]}]
    puts $file [join [list stage $edge [dict get $stage_names $edge] $count $internal_count $slack $delay \
        $start $finish [join $groups {, }]] \t]
}
puts $file [join [list meta done] \t]
close $file
file delete $paths_file.last
progress "wrote $table_file and $paths_file"
