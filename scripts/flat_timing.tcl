# Flat timing of the top with every tile's routed netlist and parasitics

set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set corners {slow fast}
file mkdir $report_dir
set start [clock seconds]

proc progress {text} {
    puts "flat: $::mode: $text ([expr {[clock seconds] - $::start}] s)"
    flush stdout
}

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Path groups by the pins they pass and the start they must have. Each link input has one source,
# so the receiving pins alone pick out a link.
set groups {}
dict set groups "any tile boundary" [list [get_pins -quiet [lmap tile $tiles { format "%s/*" $tile }]] ""]
for {set t 0} {$t < 7} {incr t} {
    set next [expr {$t + 1}]
    dict set groups "tile $t to tile $next" [list [get_pins -quiet u_tile$next/nbr_prev_*_in*] u_tile$t/]
    dict set groups "tile $next to tile $t" [list [get_pins -quiet u_tile$t/nbr_next_*_in*] u_tile$next/]
}
dict set groups "tile 0 early to tile 7" [list [get_pins -quiet u_tile7/nbr_next_*_in*] u_tile0/]
dict set groups "tile 7 to spine register" [list [get_pins -quiet u_tile7/nbr_next_*_late*] u_tile7/]
dict set groups "spine register to tile 0" [list [get_pins -quiet u_tile0/nbr_prev_*_in*] spine_]

# Summary rows and path reports
set summary_file $report_dir/flat_timing_$mode.txt
set paths_file $report_dir/flat_paths_$mode.txt
set summary [open $summary_file w]
close [open $paths_file w]
set failures 0

proc row {group corner check slack tns count ends} {
    set where -
    if {[llength $ends]} {
        set worst [lindex $ends 0]
        set where "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }
    puts $::summary [format "%-28s %-6s %-6s %10s %10s %7s  %s" $group $corner $check $slack $tns $count $where]
}

proc append_paths {title arguments} {
    set file [open $::paths_file a]
    puts $file "==== $title"
    close $file
    report_checks {*}$arguments -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 >> $::paths_file
}

puts $summary "Flat timing, mode $mode"
puts $summary "top:  $::env(FLAT_TOP_NETLIST)"
puts $summary "tile: $::env(FLAT_TILE_NETLIST), under [join $tiles {, }]"
puts $summary ""
puts $summary [format "%-28s %-6s %-6s %10s %10s %7s  %s" group corner check "slack ps" "TNS ps" paths "worst path"]

# Worst slack of the design and of each group, at each corner, for setup and hold
foreach corner $corners {
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        set wns [worst_slack -corner $corner -$delay]
        set tns [total_negative_slack -corner $corner -$delay]
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        row "whole design" $corner $check [format %.1f $wns] [format %.1f $tns] - $ends
        append_paths "whole design, $corner, $check" [list -path_delay $delay -corner $corner]
        if {$wns < 0} { incr failures }

        dict for {group entry} $groups {
            lassign $entry pins source
            if {[llength $pins] == 0} {
                row $group $corner $check - - 0 {}
                puts $summary "    no such pins"
                incr failures
                continue
            }
            set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                row $group $corner $check - - 0 {}
                # Links carry no scan path, so shift mode may find none
                if {$mode eq "func"} { incr failures }
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            row $group $corner $check [format %.1f $slack] - [llength $ends] $ends
            if {$slack < 0} { incr failures }
            set from [get_full_name [get_property [lindex $ends 0] startpoint]]
            if {![string match $source* $from]} {
                puts $summary "    starts at $from, not under $source"
                incr failures
            }
            if {$group eq "any tile boundary"} {
                append_paths "$group, $corner, $check" [list -through $pins -path_delay $delay -corner $corner]
            }
        }
        progress "$corner $check: whole design [format %.1f $wns] ps"
    }
}

puts $summary ""
puts $summary "[expr {$failures ? "FAIL" : "PASS"}]: $failures negative or missing figures"
close $summary
progress "wrote $summary_file and $paths_file"
if {$failures} { puts "flat: FAIL $mode, $failures negative or missing figures" } else { puts "flat: PASS $mode" }
