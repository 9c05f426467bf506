# Clock arrival across the hierarchy

# Load the flat design, with every tile's netlist and parasitics, in the flat timing session
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set record_file $::env(CLOCK_RECORD)
set table_file $::env(CLOCK_TABLE)
set corner_names {slow SS fast FF}

# Mean arrival of a tile's port registers against the top registers they exchange data with, the
# sign-off bar on port-register skew at ASAP7
set skew_limit 30.0

# Lead of an SRAM clock on its registers that covers the macro's input hold
set sram_hold 50.0

proc clock_progress {text} {
    puts "clock: $text ([expr {[clock seconds] - $::start}] s)"
    flush stdout
}

proc clock_fail {text} {
    puts "clock: FAIL: $text"
    exit 1
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable report { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
        clock_fail "no clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc instance_of {pin_name} {
    return [regsub {/[^/]*$} $pin_name {}]
}

proc tile_of {name} {
    if {[regexp {^(u_tile\d+)/} $name -> tile]} { return $tile }
    return top
}

# Count, mean, least and greatest of a list
proc spread {values} {
    if {[llength $values] == 0} { return {0 - - -} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set sorted [lsort -real $values]
    return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc ps {value} {
    if {$value eq "-"} { return - }
    return [format %.1f $value]
}

# Registers and their clock pins, without the SRAMs
set sram_master fakeram7_64x256
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $sram_master} continue
    dict set register_pins [instance_of [get_full_name $pin]] $pin
}
clock_progress "[dict size $register_pins] registers"

# Registers among the pins that a walk found, by instance, and of one tile where it is named
proc registers_in {pins {owner ""}} {
    set found {}
    foreach pin $pins {
        set instance [instance_of [get_full_name $pin]]
        if {![dict exists $::register_pins $instance]} continue
        if {$owner ne "" && [tile_of $instance] ne $owner} continue
        lappend found $instance
    }
    return [lsort -unique $found]
}

# Port registers of each tile, and the registers outside it that they exchange data with. The clock and the
# scan ports carry no data in operation.
set boundary [dict create]
set partners [dict create]
set neighbours [dict create]
set tile_link_registers [dict create]
foreach tile $tiles {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $tile/*] {
        set port [get_property $pin name]
        if {$port eq "clk" || [string match scan_* $port]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set inner [concat \
        [registers_in [get_fanout -from $inputs -endpoints_only -flat] $tile] \
        [registers_in [get_fanin -to $outputs -startpoints_only -flat] $tile]]
    set outer [concat \
        [registers_in [get_fanin -to $inputs -startpoints_only -flat]] \
        [registers_in [get_fanout -from $outputs -endpoints_only -flat]]]
    dict set boundary $tile [lsort -unique $inner]
    dict set partners $tile [lsort -unique [lmap name $outer { if {[tile_of $name] ne "top"} continue; set name }]]
    dict set neighbours $tile [lsort -unique [lmap name $outer { if {[tile_of $name] in {top $tile}} continue; set name }]]

    # Link registers alone, for the hop between neighbours
    set link_inputs [lmap pin $inputs { if {![string match nbr_* [get_property $pin name]]} continue; set pin }]
    set link_outputs [lmap pin $outputs { if {![string match nbr_* [get_property $pin name]]} continue; set pin }]
    dict set tile_link_registers $tile [lsort -unique [concat \
        [registers_in [get_fanout -from $link_inputs -endpoints_only -flat] $tile] \
        [registers_in [get_fanin -to $link_outputs -startpoints_only -flat] $tile]]]
    clock_progress "$tile: [llength [dict get $boundary $tile]] port registers, [llength [dict get $partners $tile]] top\
        registers and [llength [dict get $neighbours $tile]] neighbour registers exchange data with them"
}
set top_partners [lsort -unique [concat {*}[dict values $partners]]]

# Registers that drive and take each SRAM's data
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] { get_full_name $cell }]]
set sram_drivers [dict create]
set sram_takers [dict create]
foreach sram $srams {
    set inputs [lmap pin [get_pins $sram/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} continue
        set pin
    }]
    set outputs [lmap pin [get_pins $sram/*] { if {[get_property $pin direction] ne "output"} continue; set pin }]
    dict set sram_drivers $sram [registers_in [get_fanin -to $inputs -startpoints_only -flat]]
    dict set sram_takers $sram [registers_in [get_fanout -from $outputs -endpoints_only -flat]]
    clock_progress "$sram: [llength [dict get $sram_drivers $sram]] registers drive it,\
        [llength [dict get $sram_takers $sram]] take its data"
}

# Root of each tile's tree: the top's buffer that drives its clock pin, because a pin of the hierarchy has no
# arrival of its own
set tile_roots [dict create]
foreach tile $tiles {
    dict set tile_roots $tile [lmap pin [get_fanin -to [get_pins $tile/clk] -pin_levels 1 -flat] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
        set pin
    }]
}

# Fail on any empty group, since its figures would mean nothing
set empty {}
foreach tile $tiles {
    if {[llength [dict get $tile_roots $tile]] == 0} { lappend empty "$tile clock root" }
}
if {[llength $top_partners] == 0} { lappend empty "top registers" }
foreach tile $tiles {
    foreach {what groups} [list "port registers" $boundary "top partners" $partners "link registers" $tile_link_registers \
        "neighbour registers" $neighbours] {
        if {[llength [dict get $groups $tile]] == 0} { lappend empty "$tile $what" }
    }
}
if {[llength $srams] == 0} { lappend empty "SRAMs" }
foreach sram $srams {
    if {[llength [dict get $sram_drivers $sram]] == 0} { lappend empty "$sram drivers" }
    if {[llength [dict get $sram_takers $sram]] == 0} { lappend empty "$sram takers" }
}
if {[llength $empty]} { clock_fail "empty groups: [join $empty {, }]" }

# Clock arrival at every register, tile tree root and SRAM clock pin, at both corners
set arrival [dict create]
foreach corner $corners {
    dict for {instance pin} $register_pins {
        dict set arrival $corner $instance [clock_arrival $pin $corner]
    }
    foreach tile $tiles {
        set roots [lmap pin [dict get $tile_roots $tile] { clock_arrival $pin $corner }]
        dict set arrival $corner "$tile root" [lindex [spread $roots] 1]
    }
    foreach sram $srams {
        dict set arrival $corner $sram/clk [clock_arrival [get_pins $sram/clk] $corner]
    }
    clock_progress "$corner: arrivals at [dict size $register_pins] registers"
}

proc arrivals {corner names} {
    return [lmap name $names { dict get $::arrival $corner $name }]
}

# Register trees of both levels: the top's from its clock port, each tile's from the buffer at its clock pin
set tree_rows {}
set level_registers [dict create top {}]
foreach tile $tiles { dict set level_registers $tile {} }
foreach instance [dict keys $register_pins] { dict lappend level_registers [tile_of $instance] $instance }
foreach tree [concat top $tiles] {
    set row [list $tree [llength [dict get $level_registers $tree]]]
    foreach corner $corners {
        lassign [spread [arrivals $corner [dict get $level_registers $tree]]] count mean least greatest
        set root [expr {$tree eq "top" ? 0.0 : [dict get $arrival $corner "$tree root"]}]
        lappend row [ps $root] [ps [expr {$mean - $root}]] [ps [expr {$greatest - $root}]] [ps [expr {$greatest - $least}]]
        clock_progress [format "%s tree at %s: root %.1f ps, insertion %.1f ps mean, %.1f ps latest, skew %.1f ps" \
            $tree [dict get $corner_names $corner] $root [expr {$mean - $root}] [expr {$greatest - $root}] [expr {$greatest - $least}]]
    }
    lappend tree_rows $row
}

# Arrival by group: the top registers that exchange data with the tiles, and each tile's port registers
set group_rows {}
foreach group [concat top $tiles] {
    set members [expr {$group eq "top" ? $top_partners : [dict get $boundary $group]}]
    set row [list [expr {$group eq "top" ? "top registers" : "$group port registers"}] [llength $members]]
    foreach corner $corners {
        lassign [spread [arrivals $corner $members]] count mean least greatest
        lappend row [ps $mean] [ps $least] [ps $greatest]
    }
    lappend group_rows $row
}

# Skew of each tile's port registers on the top registers they exchange data with, and of its link
# registers on those of its neighbours
set skew_rows {}
set over {}
set link_notes {}
foreach tile $tiles {
    set row [list $tile [llength [dict get $partners $tile]]]
    set verdict within
    foreach corner $corners {
        set tile_mean [lindex [spread [arrivals $corner [dict get $boundary $tile]]] 1]
        set top_mean [lindex [spread [arrivals $corner [dict get $partners $tile]]] 1]
        set skew [expr {$tile_mean - $top_mean}]
        lappend row [ps $skew]
        if {abs($skew) > $skew_limit} {
            set verdict over
            lappend over [format "%s %.1f ps at %s" $tile $skew [dict get $corner_names $corner]]
        }
        clock_progress [format "%s on the top registers at %s: %+.1f ps" $tile [dict get $corner_names $corner] $skew]
    }
    foreach corner $corners {
        set link [expr {[lindex [spread [arrivals $corner [dict get $tile_link_registers $tile]]] 1] \
            - [lindex [spread [arrivals $corner [dict get $neighbours $tile]]] 1]}]
        lappend row [ps $link]
        if {abs($link) > $skew_limit} { lappend link_notes [format "%s %.1f ps at %s" $tile $link [dict get $corner_names $corner]] }
    }
    lappend row $verdict
    lappend skew_rows $row
}

# SRAM clock lead on the registers that drive its inputs and on those that take its outputs
set sram_rows {}
set short_leads {}
foreach sram $srams {
    set row [list $sram [llength [dict get $sram_drivers $sram]] [llength [dict get $sram_takers $sram]]]
    foreach corner $corners {
        set pin [dict get $arrival $corner $sram/clk]
        set drive_lead [expr {[lindex [spread [arrivals $corner [dict get $sram_drivers $sram]]] 1] - $pin}]
        set take_lead [expr {[lindex [spread [arrivals $corner [dict get $sram_takers $sram]]] 1] - $pin}]
        lappend row [ps $pin] [ps $drive_lead] [ps $take_lead]
        if {$drive_lead < $sram_hold} { lappend short_leads [format "%s %.1f ps at %s" $sram $drive_lead [dict get $corner_names $corner]] }
        clock_progress [format "%s at %s: clock %.1f ps, %.1f ps ahead of its drivers, %.1f ps ahead of its takers" \
            $sram [dict get $corner_names $corner] $pin $drive_lead $take_lead]
    }
    lappend sram_rows $row
}

# Table of every figure, one line a row, and the members of every group
set table [open $table_file w]
foreach {section rows} [list tree $tree_rows group $group_rows skew $skew_rows sram $sram_rows] {
    foreach row $rows { puts $table [join [concat $section $row] \t] }
}
close $table
set members [open [file rootname $table_file]_groups.txt w]
foreach name $top_partners { puts $members "top\t$name" }
foreach tile $tiles {
    foreach name [dict get $boundary $tile] { puts $members "$tile port\t$name" }
    foreach name [dict get $partners $tile] { puts $members "$tile top\t$name" }
    foreach name [dict get $neighbours $tile] { puts $members "$tile neighbour\t$name" }
}
foreach sram $srams {
    foreach name [dict get $sram_drivers $sram] { puts $members "$sram driver\t$name" }
    foreach name [dict get $sram_takers $sram] { puts $members "$sram taker\t$name" }
}
close $members

# reST simple table, the first row its header
proc simple_table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} { lappend widths $width }
            if {$width > [lindex $widths $column]} { lset widths $column $width }
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text "\n$rule\n"
    set first 1
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        append text [string trimright [join $cells "  "]] \n
        if {$first} { append text $rule \n }
        set first 0
    }
    return "$text$rule\n"
}

# Record of the run
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
set elapsed [expr {[clock seconds] - $::start}]
set record [open $record_file w]
puts $record "Clock arrival across the hierarchy
==================================

The top's clock tree drives each tile's clock pin ahead of the top's own registers by the tile's
insertion delay, so that a tile's port registers are clocked with the top registers they exchange
data with, and drives each SRAM's clock pin early enough to cover the macro's 50 ps input hold. This
record measures both on the routed layouts, in one flat session of the top with every tile's netlist
and parasitics, in functional mode at SS and FF. An arrival is the rising clock edge at a register's
clock pin, midway between its early and late arrival under the 5% derates of the constraints.

A tile's port registers pass when their mean arrival is within [format %.0f $skew_limit] ps of the mean arrival of
the top registers they exchange data with, at both corners. That is the sign-off bar on port-register
skew at ASAP7.

This record is generated by ``make clock-report`` (``scripts/clock_arrival.tcl``). Change the script,
not this file.

Source
------
[simple_table [list \
    {Input Used} \
    [list "Top layout" "``$::env(CLOCK_TOP_ROUTED)``, written [clock format [file mtime $::env(CLOCK_TOP_ROUTED)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"] \
    [list "Tile layout" "``$::env(CLOCK_TILE_ROUTED)``, written [clock format [file mtime $::env(CLOCK_TILE_ROUTED)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"] \
    [list "Netlists and parasitics" "``$::env(FLAT_TOP_NETLIST)``, ``$::env(FLAT_TILE_NETLIST)`` and their SPEF, extracted from those layouts"] \
    [list "Constraints" "``$::env(FLAT_SDC)``"] \
    [list "Checkout at the run" $::env(CLOCK_COMMIT)] \
    [list "Run time" "$elapsed s on $::env(CLOCK_THREADS) threads"]]]

Clock trees
-----------

Each tree is timed from its own root: the top's from its clock port, and a tile's from the output of
the top's buffer that drives its clock pin, because a pin of the hierarchy has no arrival of its own.
A tile's insertion therefore includes the wire across its clock pin. Insertion is the mean arrival at
the tree's registers less the arrival at its root, latest is the latest register against the root,
and skew is the latest less the earliest register. All figures are in ps.
[simple_table [concat [list {Tree Registers "SS root" "SS insertion" "SS latest" "SS skew" "FF root" "FF insertion" "FF latest" "FF skew"}] $tree_rows]]

Port registers
--------------

The top registers are those that exchange data with any tile across its ports: the symbol and
configuration feeders, the SRAM read registers and bank enables, the unwrap's estimate, step and phase
registers, the reset distribution, the collectors and the spine link registers. A tile's port
registers are its input, output and link registers. The scan ports and the clock are left out, since
they carry no data in operation, and so are ports that the top leaves open.
[simple_table [concat [list {Group Registers "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"}] $group_rows]]

Skew on the top
---------------

Skew is the mean arrival of a tile's port registers less that of the top registers it exchanges data
with. The link columns compare the tile's link registers in the same way with the registers of its
neighbours across the links, and are not held to the bar.
[simple_table [concat [list {Tile "Top registers" "SS skew" "FF skew" "SS link" "FF link" Result}] $skew_rows]]

SRAM clocks
-----------

Lead is the mean arrival of the registers that drive an SRAM's inputs, or that take its read data,
less the arrival at its clock pin. A lead of 50 ps on the drivers covers the macro's input hold with no
help from the data path.
[simple_table [concat [list {SRAM Drivers Takers "SS clock" "SS lead on drivers" "SS lead on takers" "FF clock" "FF lead on drivers" "FF lead on takers"}] $sram_rows]]

Result
------

[expr {$verdict eq "PASS" ? "Every tile's port registers are within [format %.0f $skew_limit] ps of the top registers they exchange data with, at both corners." : "Over the bar: [join $over {, }]."}]

[expr {[llength $short_leads] ? "The SRAM clocks lead their drivers by less than 50 ps at: [join $short_leads {, }]. The flat hold check times the macro's hold on these paths." : "Every SRAM clock leads the registers that drive it by 50 ps or more at both corners."}]

[expr {[llength $link_notes] ? "Link hops between neighbours over [format %.0f $skew_limit] ps: [join $link_notes {, }]." : "Every link hop between neighbours is within [format %.0f $skew_limit] ps."}]

What is left out
----------------

The scan shift mode, whose 10 ns period leaves skew no weight, is not measured. The arrival is that of
the rising edge alone, since no register is clocked on the falling edge. The SRAM figures rest on the
macro's typical-only view, which gives its clock pin load at both corners, and are estimates. The skew
of a single register pair across a tile's ports is timed by ``make flat-timing`` as setup and hold
slack, and is not repeated here. The tile alone, driven by an ideal clock source, is not timed, so the
insertion delays above are those in the top."
close $record
clock_progress "wrote $record_file and $table_file"

if {[llength $link_notes]} { clock_progress "link hops over [format %.0f $skew_limit] ps, not held to the bar: [join $link_notes {, }]" }
if {[llength $short_leads]} { clock_progress "SRAM leads on drivers under 50 ps, not held to the bar: [join $short_leads {, }]" }
if {$verdict eq "FAIL"} { clock_fail "port-register skew over [format %.0f $skew_limit] ps: [join $over {, }]" }
puts "clock: PASS: every tile within [format %.0f $skew_limit] ps of the top registers at SS and FF"
