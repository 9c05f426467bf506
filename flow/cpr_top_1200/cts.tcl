# Top clock tree, 1,200 MHz grade

load_stage place
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net, or the tree builder puts the SRAMs on a macro tree of their own
# that reaches them far from the registers they exchange data with
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}

# Price the tree on M5, where it is routed, rather than on the platform's mean wire; the tiles' models give
# their insertion delay, which the tree subtracts at their clock pins
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the budgets again, now against the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} { error "cts: no clock arrival at $pin" }
    return [expr {($early + $late) / 2}]
}

# Hang each SRAM on the register tree, through a buffer of its own beside a tree net that leads the registers'
# mean arrival, so that the SRAM's clock leads them by sram_clock_lead at the fast corner and covers its 50 ps
# hold. The buffer keeps the long wire to the SRAM off the tree net. The nearest such net that gives the lead
# is taken, or else the one that comes closest.
set registers [mean_clock_arrival clk fast]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [get_pins [$inst getName]/Y]
    if {![sta::is_clock $output]} continue
    set arrival [clock_arrival $output fast]
    if {$arrival > $registers - $sram_clock_lead} continue
    lassign [$inst getLocation] x y
    lappend taps [list $x $y [[$inst findITerm Y] getNet]]
}
foreach pin $sram_clocks {
    set macro [[$pin getInst] getName]
    set box [$pin getBBox]
    set nearest [lsort -integer -index 0 [lmap tap $taps {
        lassign $tap x y net
        list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $net $x $y
    }]]
    set best {}
    foreach tap [lrange $nearest 0 [expr {$sram_tap_tries - 1}]] {
        lassign $tap distance net x y
        $pin connect $net
        set buffer [get_full_name [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins $macro/clk]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${macro}_clock -net_name ${macro}_clock]]
        estimate_parasitics -placement
        set lead [expr {$registers - [clock_arrival [get_pins $macro/clk] fast]}]

        # Take the buffer out again
        set inst [$block findInst $buffer]
        set wire [[$inst findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $wire

        if {$best eq "" || $lead > [lindex $best 0]} { set best [list $lead $net $x $y] }
        if {$lead >= $sram_clock_lead} break
    }
    lassign $best lead net x y
    $pin connect $net
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins $macro/clk]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${macro}_clock -net_name ${macro}_clock
    puts [format "stage: cpr_top %s/clk behind %s, %.1f ps ahead of the registers at the fast corner" $macro [$net getName] $lead]
}
estimate_parasitics -placement
free_scan_enable

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin

# Give the paths that LVT leaves failing SLVT cells: the configuration read, whose LVT path misses by 17 ps
repair_with_slvt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
save_stage cts
