# Register fanout, slack and clones of one layout stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/kit.tcl

set stage $::env(CLONE_STAGE)
set database $::env(CLONE_DATABASE)
set netlist $::env(CLONE_NETLIST)
set parasitics $::env(CLONE_PARASITICS)
set table_file $::env(CLONE_TABLE)
file delete -force $table_file

# Fanout and slack that call for a look at cloning
set fanout_limit 16
set slack_limit 20.0

proc progress {text} {
    puts "clone-record: $::stage: $text"
    flush stdout
}

proc fail {text} {
    progress "FAIL: $text"
    exit 1
}

foreach file [list $database $netlist] {
    if {![file exists $file]} { fail "$file does not exist" }
}

# Read the slow corner views and the layout
read_views slow
read_db $database
set block [ord::get_db_block]
progress "read $database"

# Time the placed layout on estimated wires with ideal clocks, as placement does, and a routed one on its
# parasitics behind the clock tree
if {$parasitics eq "placement"} {
    read_constraints
    estimate_parasitics -placement
} else {
    if {$parasitics ne "" && [file exists $parasitics]} {
        read_spef $parasitics
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set parasitics extracted
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
progress "parasitics: $parasitics, setup WNS [format %.1f [worst_slack -max]] ps"

# Collect the registers and clock gates that synthesis wrote
set netlist_file [open $netlist]
set synthesized [dict create]
set db [ord::get_db]
while {[gets $netlist_file line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> master_name name]} continue
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master isSequential]} { dict set synthesized $name $master_name }
}
close $netlist_file
if {[dict size $synthesized] == 0} { fail "no register found in $netlist" }

# Compare them with the layout's: a register that synthesis did not write is a clone
set placed [dict create]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isSequential]} {
        dict set placed [string map {\\ {}} [$instance getName]] $instance
    }
}
set clones [lsort [lmap name [dict keys $placed] { if {[dict exists $synthesized $name]} continue; set name }]]
set removed [lsort [lmap name [dict keys $synthesized] { if {[dict exists $placed $name]} continue; set name }]]
progress "[dict size $synthesized] registers and clock gates in synthesis, [dict size $placed] in the layout,\
[llength $clones] cloned, [llength $removed] removed"

# Count the loads of a net, and the loads that it reaches through buffers and inverters
set cell_kinds [dict create]
proc cell_kind {master} {
    if {![dict exists $::cell_kinds $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind other
        if {$cell ne "" && [get_property $cell is_clock_gate]} { set kind gate }
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set kind repeater }
        dict set ::cell_kinds $master $kind
    }
    dict get $::cell_kinds $master
}

proc net_loads {net} {
    set loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc leaf_loads {net} {
    set loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        if {[cell_kind [[$instance getMaster] getName]] ne "repeater"} { incr loads; continue }
        foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr loads [leaf_loads [$output getNet]] }
        }
    }
    return $loads
}

# Fanout and worst setup slack of every flip-flop, at its data input and at its output
set file [open $table_file w]
puts $file [join [list meta stage $stage] \t]
puts $file [join [list meta database $database] \t]
puts $file [join [list meta parasitics $parasitics] \t]
puts $file [join [list meta wns [format %.1f [worst_slack -max]]] \t]
puts $file [join [list meta synthesized [dict size $synthesized]] \t]
puts $file [join [list meta placed [dict size $placed]] \t]
puts $file [join [list meta limits $fanout_limit $slack_limit] \t]
foreach name $clones { puts $file [join [list clone $name [[[dict get $placed $name] getMaster] getName]] \t] }
foreach name $removed { puts $file [join [list removed $name [dict get $synthesized $name]] \t] }

set listed 0
foreach name [lsort [dict keys $placed]] {
    set instance [dict get $placed $name]
    if {[cell_kind [[$instance getMaster] getName]] eq "gate"} continue
    set fanout 0
    set leaves 0
    set slack_out ""
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr fanout [net_loads [$iterm getNet]]
        incr leaves [leaf_loads [$iterm getNet]]
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {$slack_out eq "" || $slack < $slack_out} { set slack_out $slack }
    }
    set slack_in [get_property [get_pins $name/D] slack_max]
    set reasons {}
    if {$fanout > $fanout_limit} { lappend reasons fanout }
    if {min($slack_in, $slack_out) < $slack_limit} { lappend reasons slack }
    if {[llength $reasons]} {
        incr listed
        progress [format "%-48s fanout %3d (%4d through repeaters), slack in %7.2f, out %7.2f ps" \
            $name $fanout $leaves $slack_in $slack_out]
    }
    puts $file [join [list register $name $fanout $leaves [format %.2f $slack_in] [format %.2f $slack_out] \
        [join $reasons ,]] \t]
}
close $file
progress "$listed flip-flops drive more than $fanout_limit loads or sit on a path under $slack_limit ps"
progress "wrote $table_file"
