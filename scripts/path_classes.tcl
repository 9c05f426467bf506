# Failing paths of a level by class

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/kit.tcl

set database $::env(CLASSES_DATABASE)
set table_file $::env(CLASSES_TABLE)
file delete -force $table_file

proc progress {text} {
    puts "path-classes: $text"
    flush stdout
}

if {![file exists $database]} {
    progress "FAIL: $database does not exist"
    exit 1
}
read_views slow
read_db $database

# Time a placement with ideal clocks, a stage behind the tree with propagated clocks, on estimated wires before
# routing and extracted ones after it
set stage [file rootname [file tail $database]]
if {$stage in {floorplan gplace place}} {
    read_constraints
    estimate_parasitics -placement
    set timing "estimated wires with ideal clocks"
} else {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_constraints
    set_propagated_clock [all_clocks]
    if {$stage eq "cts"} {
        estimate_parasitics -placement
        set timing "estimated wires with the clock tree"
    } else {
        set spef [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
        if {$spef eq "" || ![file exists $spef]} {
            progress "FAIL: a routed stage is timed on sign-off's parasitics of the same layout, and CLASSES_SPEF names none"
            exit 1
        }
        read_spef $spef
        set timing "the parasitics of $spef with the clock tree"
    }
}
progress "read $database on $timing, constraints $::env(SDC_FILE)"

# Class of a path end: a port by its bus, a tile's pin, or the unit that holds the register
proc end_class {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return "port [regsub {(\[\d+\]|\d+)$} $name {}]" }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set unit [lindex [split [get_full_name $cell] .] 0]
    set unit [regsub {\$.*$} [regsub {\[\d+\]$} $unit {}] {}]
    if {$master eq "cpr_tile"} { return "tile pin [regsub {\[\d+\]$} [get_property $pin name] {}]" }
    if {[string match ICG* $master]} { return "$unit clock gate" }
    return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
foreach end $ends {
    set key "[end_class [get_property $end startpoint]] -> [end_class [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    lassign [dict get $classes $key] count worst start finish
    incr count
    if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
    }
    dict set classes $key [list $count $worst $start $finish]
}

set file [open $table_file w]
puts $file [join [list meta wns [format %.1f [worst_slack -max]]] \t]
puts $file [join [list meta tns [format %.1f [total_negative_slack -max]]] \t]
puts $file [join [list meta failing [llength $ends]] \t]
foreach {key found} [lsort -stride 2 -real -index {1 1} $classes] {
    lassign $found count worst start finish
    puts $file [join [list class $key $count [format %.1f $worst] $start $finish] \t]
    progress [format "%6.1f ps, %5d ends: %s (%s to %s)" $worst $count $key $start $finish]
}
close $file
progress "[llength $ends] failing endpoints in [dict size $classes] classes, wrote $table_file"
