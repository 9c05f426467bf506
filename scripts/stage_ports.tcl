# Port stages of the tile in the flat top

set start [clock seconds]
set mode func
set corners {slow}
set table_file $::env(PORTS_TABLE)
set paths_file $::env(PORTS_PATHS)
file delete -force $table_file $paths_file

proc progress {text} {
    puts "stage-ports: $text ([expr {[clock seconds] - $::start}] s)"
    flush stdout
}

proc fail {text} {
    progress "FAIL: $text"
    exit 1
}

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir stage_map.tcl]
source [file join $script_dir flat_load.tcl]
set period [get_property [get_clocks clk] period]

# Stop on any net with loads but no parasitics, the sign of a SPEF from another layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} { fail "no annotation report" }
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
set bare 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
    set driver_pin [get_pins -quiet $driver]
    if {$driver_pin eq ""} { incr bare; continue }
    set net [get_nets -quiet -of_objects $driver_pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
if {$bare || $partial} { fail "$bare loaded nets have no parasitics and $partial have only some" }
progress "$unannotated nets without parasitics, none of them loaded"

# Tile ports that carry data in operation, by group. The clock and the scan ports are left out, since scan
# data moves only in shift mode.
set input_groups {
    sym_in           {sym_in_valid sym_in_data*}
    cfg              {cfg_*}
    rst_n            {rst_n}
    sym_dly          {sym_dly_data*}
    phase_in         {phase_in_*}
    nbr_prev_coarse  {nbr_prev_coarse_in_*}
    nbr_next_coarse  {nbr_next_coarse_in_*}
    nbr_prev_fine    {nbr_prev_fine_in_*}
    nbr_next_fine    {nbr_next_fine_in_*}
}
set output_groups {
    est_out          {est_out_*}
    sym_out          {sym_out_*}
    nbr_prev_coarse  {nbr_prev_coarse_early_* nbr_prev_coarse_late_*}
    nbr_next_coarse  {nbr_next_coarse_late_*}
    nbr_prev_fine    {nbr_prev_fine_early_* nbr_prev_fine_late_*}
    nbr_next_fine    {nbr_next_fine_late_*}
}
set left_out {clk scan_en scan_in* scan_out*}

# Check that every port of a tile falls in exactly one group or is left out
set tile_pins [get_pins [lindex $tiles 0]/*]
foreach pin $tile_pins {
    set port [get_property $pin lib_pin_name]
    set found 0
    foreach pattern $left_out { if {[string match $pattern $port]} { incr found } }
    set direction [get_property $pin direction]
    set groups [expr {$direction eq "input" ? $input_groups : $output_groups}]
    foreach {group port_patterns} $groups {
        foreach pattern $port_patterns { if {[string match $pattern $port]} { incr found } }
    }
    if {$found != 1} { fail "tile port $port ($direction) is in $found groups" }
}
progress "[llength $tile_pins] ports of each tile sorted into groups"

proc tile_of {name} {
    if {[regexp {^(u_tile\d+)/} $name -> tile]} { return $tile }
    return ""
}

proc pins_of {patterns} {
    set pins {}
    foreach tile $::tiles {
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $tile/$pattern] }
    }
    return $pins
}

# Worst path to every endpoint through a group's pins, read out before any report frees the path ends
proc group_ends {patterns} {
    set ends [find_timing_paths -through [pins_of $patterns] -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 1]
    lmap end $ends {
        list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]
    }
}

# Edge of the tile register or clock gate behind an endpoint pin of a tile
proc endpoint_edge {pin tile} {
    set instance [regsub {/[^/]*$} [string range $pin [string length $tile/] end] {}]
    set found [register_rows $instance]
    if {[llength $found] != 2} { fail "endpoint $pin is in [expr {[llength $found] / 2}] stages" }
    return [lindex $found 1]
}

# Paths into each tile: the launching register is in the top or in another tile, the capturing one in the tile
set rows [dict create]
set scan_ends 0
foreach {group port_patterns} $input_groups {
    set ends [group_ends $port_patterns]
    set tile_counts [dict create]
    foreach end $ends {
        lassign $end slack from_pin to_pin
        set from [get_full_name $from_pin]
        set to [get_full_name $to_pin]
        set tile [tile_of $to]
        if {$tile eq "" || [tile_of $from] eq $tile} { fail "path $from -> $to through $group inputs leaves no tile" }
        if {[string match */SI $to]} { incr scan_ends; continue }
        if {[$from_pin is_top_level_port]} { fail "path $from -> $to through $group inputs has no launching register" }
        dict incr tile_counts $tile
        dict lappend rows [list port [endpoint_edge $to $tile] $group] [list $slack $from_pin $to_pin $tile]
    }
    foreach tile $tiles {
        if {![dict exists $tile_counts $tile]} { fail "$group inputs of $tile reach no register" }
    }
    progress "$group inputs: [llength $ends] endpoints in [dict size $tile_counts] tiles"
}

# Paths out of each tile into a register of the top. Those into another tile are the inputs above.
set into_tiles 0
foreach {group port_patterns} $output_groups {
    set ends [group_ends $port_patterns]
    set top_ends 0
    foreach end $ends {
        lassign $end slack from_pin to_pin
        set from [get_full_name $from_pin]
        set to [get_full_name $to_pin]
        set tile [tile_of $from]
        if {$tile eq ""} { fail "path $from -> $to through $group outputs starts in the top" }
        if {[tile_of $to] ne ""} { incr into_tiles; continue }
        if {[$to_pin is_top_level_port]} { fail "path $from -> $to through $group outputs has no capturing register" }
        set port_edge ""
        foreach {pattern edge} $port_edges {
            if {[string match $pattern [lindex $port_patterns 0]]} { set port_edge $edge; break }
        }
        if {$port_edge eq ""} { fail "$group outputs have no edge" }
        incr top_ends
        dict lappend rows [list top $port_edge $group] [list $slack $from_pin $to_pin $tile]
    }
    progress "$group outputs: [llength $ends] endpoints, $top_ends of them in the top"
}
if {$into_tiles == 0} { fail "no path runs from one tile into another" }

# Delay of a path from the clock pin of its launching register, and its part outside the tile, read off the
# path's report. Into a tile, the outside part ends at the first cell pin in the tile; out of a tile, it starts
# at the last one, so that the wire across the edge counts as outside.
proc path_delays {kind from through to tile} {
    with_output_to_variable text {
        report_checks -path_delay max -from $from -through [pins_of $through] -to $to -fields input_pins -digits 3
    }
    set file [open $::paths_file a]
    puts -nonewline $file $text
    close $file

    set launch ""
    set arrival ""
    set points {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value] && $launch eq ""} {
            set launch $value
        }
        if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value] && $arrival eq ""} { set arrival $value }
        if {$launch ne "" && $arrival eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
            lappend points $time [string match $tile/* $pin]
        }
    }
    if {$launch eq "" || $arrival eq "" || [llength $points] == 0} { fail "unreadable report of the path [get_full_name $from] -> [get_full_name $to]" }

    set boundary ""
    set before 0
    foreach {time inside} $points {
        if {$kind eq "port" && $inside && $before} { set boundary $time; break }
        if {$kind eq "top" && $inside} { set boundary $time }
        if {!$inside} { set before 1 }
    }
    if {$boundary eq ""} { fail "the path [get_full_name $from] -> [get_full_name $to] does not cross the edge of $tile" }
    set outside [expr {$kind eq "port" ? $boundary - $launch : $arrival - $boundary}]
    list [expr {$arrival - $launch}] $outside
}

# Worst path of each group at each edge, over every tile
set table {}
foreach key [lsort -index 1 -integer [dict keys $rows]] {
    lassign $key kind edge group
    set ends [dict get $rows $key]
    set worst [lindex [lsort -real -index 0 $ends] 0]
    lassign $worst slack from to tile
    set port_patterns [dict get [expr {$kind eq "port" ? $input_groups : $output_groups}] $group]
    lassign [path_delays $kind $from $port_patterns $to $tile] delay outside
    set from [get_full_name $from]
    set to [get_full_name $to]
    set tiles_seen [llength [lsort -unique [lmap end $ends { lindex $end 3 }]]]
    lappend table [list $kind $edge $group [llength $ends] $tiles_seen $slack $delay $outside $from $to]
    progress [format "%-4s %2d %-16s %5d ends in %d tiles, slack %6.1f, delay %6.1f (%.1f outside the tile), %s -> %s" \
        $kind $edge $group [llength $ends] $tiles_seen $slack $delay $outside $from $to]
}

# Write the table for the record
set file [open $table_file w]
puts $file [join [list meta top $::env(FLAT_TOP_NETLIST)] \t]
puts $file [join [list meta top_parasitics $::env(FLAT_TOP_SPEF)] \t]
puts $file [join [list meta tile $::env(FLAT_TILE_NETLIST)] \t]
puts $file [join [list meta tile_parasitics $::env(FLAT_TILE_SPEF)] \t]
puts $file [join [list meta sdc $::env(FLAT_SDC)] \t]
puts $file [join [list meta period [format %.1f $period]] \t]
puts $file [join [list meta annotation $unannotated] \t]
puts $file [join [list meta scan $scan_ends] \t]
foreach row $table {
    lassign $row kind edge group count tiles_seen slack delay outside from to
    puts $file [join [list $kind $edge $group $count $tiles_seen [format %.1f $slack] [format %.1f $delay] \
        [format %.1f $outside] $from $to] \t]
}
puts $file [join [list meta done] \t]
close $file
progress "wrote $table_file and $paths_file"
