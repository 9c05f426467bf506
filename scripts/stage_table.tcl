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

# Constrain the routed tile, with the port budgets set against the clock tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set band [expr {$band_share * $period}]
progress "constraints $::env(SDC_FILE), period [format %.1f $period] ps"

# Map every register and clock gate to exactly one edge
map_register_edges

# Sort every timed endpoint into its stage
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
set stage_ends [dict create]
set scan_ends {}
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
        if {$edge eq "scan"} { lappend scan_ends $end; continue }
        dict lappend stage_ends $edge $end
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin name] eq "SI"} { lappend scan_ends $end; continue }
    if {![dict exists $instance_edge $instance]} { fail "endpoint [get_full_name $pin] is on no register of the table" }
    dict set timed $instance 1
    dict lappend stage_ends [dict get $instance_edge $instance] $end
}
set untimed [lsort [lmap name [dict keys $instance_edge] { if {[dict exists $timed $name]} continue; set name }]]
progress "[llength $ends] endpoints, [llength $scan_ends] on scan paths, [llength $untimed] registers without a timed input"

foreach edge [dict keys $stage_names] {
    if {![dict exists $stage_ends $edge]} { fail "stage $edge has no endpoint" }
}

# Worst path of each stage and of each port group that ends in the top. The path ends are read out before any
# report runs, because a report frees them.
set worst_paths {}
foreach edge [lsort -integer [dict keys $stage_ends]] {
    set group [dict get $stage_ends $edge]
    set worst [lindex $group 0]
    set latest 0.0
    foreach end $group {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
        set latest [expr {max($latest, [get_property [$end path] arrival])}]
    }
    lappend worst_paths [list $edge [llength $group] $latest [get_property $worst slack] \
        [get_property [$worst path] arrival] [get_property $worst startpoint] [get_property $worst endpoint]]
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

# Read the launch clock and the external budgets of a worst path off its report
proc path_budgets {endpoint} {
    report_checks -path_delay max -to $endpoint -digits 3 > $::paths_file.last
    set file [open $::paths_file.last]
    set text [read $file]
    close $file
    set file [open $::paths_file a]
    puts -nonewline $file $text
    close $file

    set launch ""
    set input 0.0
    set output 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value] && $launch eq ""} { set launch $value }
        regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*input external delay} $line -> input
        regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+output external delay} $line -> output
    }
    if {$launch eq ""} { fail "no launch clock in the report of [get_full_name $endpoint]" }
    list $launch $input [expr {abs($output)}]
}

# Delay of each worst path from its launching clock pin, with the port budgets as its external part
set rows {}
foreach path $worst_paths {
    lassign $path edge count latest slack arrival start finish
    lassign [path_budgets $finish] launch input output
    set delay [expr {$arrival - $launch + $output}]
    set external [expr {$input + $output}]
    set start [get_full_name $start]
    set finish [get_full_name $finish]
    set kind [expr {[dict exists $stage_names $edge] ? "stage" : "top"}]
    lappend rows [list $kind $edge $count $latest $slack $delay $external $start $finish]
    progress [format "%-5s %2d %5d ends, arrival %6.1f, slack %6.1f, delay %6.1f (external %5.1f), %s -> %s" \
        $kind $edge $count $latest $slack $delay $external $start $finish]
}

# Check that no path fails and that the stage delays stay within the band
set failing {}
set delays [dict create]
foreach row $rows {
    lassign $row kind edge count latest slack delay
    if {$slack < 0} { lappend failing $edge }
    if {$kind eq "stage"} { dict set delays $edge $delay }
}
set longest [lindex [lsort -real -decreasing -stride 2 -index 1 $delays] 0]
set shortest [lindex [lsort -real -increasing -stride 2 -index 1 $delays] 0]
set spread [expr {[dict get $delays $longest] - [dict get $delays $shortest]}]
set short_stages [lmap {edge delay} $delays { if {$delay >= [dict get $delays $longest] - $band} continue; set edge }]
set verdict [expr {[llength $failing] == 0 && $spread <= $band ? "PASS" : "FAIL"}]

# Write the table for the record
set file [open $table_file w]
puts $file [join [list meta database $database] \t]
puts $file [join [list meta parasitics $parasitics_source] \t]
puts $file [join [list meta sdc $::env(SDC_FILE)] \t]
puts $file [join [list meta period [format %.1f $period]] \t]
puts $file [join [list meta band [format %.1f $band]] \t]
puts $file [join [list meta wns [format %.1f [worst_slack -max]]] \t]
puts $file [join [list meta endpoints $endpoint_count] \t]
puts $file [join [list meta scan [expr {$scan_count - $scan_ports}] $scan_ports [format %.1f $scan_slack]] \t]
puts $file [join [list meta untimed {*}$untimed] \t]
puts $file [join [list meta spread [format %.1f $spread] $longest $shortest] \t]
puts $file [join [list meta short {*}$short_stages] \t]
puts $file [join [list meta failing {*}$failing] \t]
puts $file [join [list meta verdict $verdict] \t]
foreach row $rows {
    lassign $row kind edge count latest slack delay external start finish
    set name [expr {[dict exists $stage_names $edge] ? [dict get $stage_names $edge] : ""}]
    set groups [lsort -unique [lmap row [expr {[dict exists $row_used $edge] ? [dict get $row_used $edge] : {}}] {
        string map [list {[S]} "\[$edge\]"] $row
    }]]
    if {$edge in {9 20 28 34}} {
        foreach {pattern port_edge} $port_edges { if {$port_edge eq $edge} { lappend groups "$pattern (ports)" } }
    }
    puts $file [join [list $kind $edge $name $count [format %.1f $latest] [format %.1f $slack] [format %.1f $delay] \
        [format %.1f $external] $start $finish [join $groups {, }]] \t]
}
close $file
file delete $paths_file.last
progress "wrote $table_file and $paths_file"

# Verdict
set figures [format "spread %.1f ps from stage %d (%.1f ps) to stage %d (%.1f ps), band %.1f ps; %d failing" \
    $spread $longest [dict get $delays $longest] $shortest [dict get $delays $shortest] $band [llength $failing]]
if {$verdict eq "FAIL"} {
    progress "FAIL $figures; stages under the band: [join $short_stages {, }]"
    exit 1
}
progress "PASS $figures"
