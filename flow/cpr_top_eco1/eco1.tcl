# Top ECO 1 on the released routed top, with the ECO tile

# Read the released layout from its DEF, so that every tile takes the ECO tile's abstract and its mark pin, and
# give it back its supply connections and routing guides, which a DEF does not carry. Without the guides the
# router takes every net as new.
read_views
read_def $::env(ECO_START_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_guides $::env(BUILD_DIR)/start.guide
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
eco_note_start
set block [ord::get_db_block]

# Make room and let the router follow the edits
remove_fillers
global_route -start_incremental

# Join each tile's mark pin to a net of its own
set marks {}
for {set tile 0} {$tile < 8} {incr tile} {
    set net [eco_net "estimate_mark\[$tile\]"]
    [[eco_inst u_tile$tile] findITerm est_out_mark] connect $net
    lappend marks $net
}

# Places: each tile's mark runs straight from its pin over the SRAM row into the spine's center channel, where
# an OR gate for each pair of neighbouring tiles takes it, so that no mark wire runs along the crowded rows over
# the SRAMs, whose horizontal tracks carry the wires to the tile pins. The pairs meet in the middle of the
# spine, where the word mark starts its way to the collectors.
set sram_tops {}
set sram_bottoms {}
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $die_middle} {
        lappend sram_tops [ord::dbu_to_microns [$box yMax]]
    } else {
        lappend sram_bottoms [ord::dbu_to_microns [$box yMin]]
    }
}
set channel_south [expr {[tcl::mathfunc::max {*}$sram_tops] + $channel_inset}]
set channel_north [expr {[tcl::mathfunc::min {*}$sram_bottoms] - $channel_inset}]
proc channel_place {tile} {
    lassign [eco_pin_centre u_tile$tile est_out_mark] x y
    return [list $x [expr {$tile < 4 ? $::channel_south : $::channel_north}]]
}
set collector_place [eco_centroid g_collector*]
set middle_place [list [lindex [eco_between [channel_place 1] [channel_place 2] 0.5] 0] \
    [expr {($channel_south + $channel_north) / 2}]]

# Keep the new cells off the rows along the tiles, where the wires to the tile pins crowd them
set keep_out [eco_block_margins cpr_tile $tile_keep_out]

# Copy the unwrap's reset for the new gates, beside its flip-flop so that the reset keeps its own timing, and
# again in the middle of the spine
set reset_low [eco_pin_net {rst_n_unwrap$_DFF_P_} QN]
set reset_west [eco_net eco_unwrap_reset_west]
eco_cell eco_unwrap_reset_west_buffer BUFx4_ASAP7_75t_$eco_tag [list A $reset_low Y $reset_west] [eco_centre {rst_n_unwrap$_DFF_P_}]
set reset_middle [eco_net eco_unwrap_reset_middle]
eco_cell eco_unwrap_reset_middle_buffer BUFx4_ASAP7_75t_$eco_tag [list A $reset_west Y $reset_middle] $middle_place

# Bring the marks of the outer tiles of each pair into the channel below their own pins, so that each mark wire
# only crosses the SRAM row and every long run lies in the channel
foreach outer {0 3 7 4} {
    set lifted [eco_net eco_mark_lifted_$outer]
    eco_cell eco_mark_lift_$outer BUFx4_ASAP7_75t_$eco_tag [list A [lindex $marks $outer] Y $lifted] [channel_place $outer]
    lset marks $outer $lifted
}

# Keep tile 7's mark of the last cycle beside tile 7, cleared in reset: D = rst_n_unwrap & estimate_mark[7]
set mark7_low [eco_net eco_mark7_low]
eco_cell eco_mark7_inverter INVx1_ASAP7_75t_$eco_tag [list A [lindex $marks 7] Y $mark7_low] [channel_place 7]
set previous_next [eco_net eco_mark_previous_next]
eco_cell eco_mark_previous_gate NOR2x1_ASAP7_75t_$eco_tag [list A $reset_west B $mark7_low Y $previous_next] [channel_place 7]
set previous [eco_flop {mark_previous$_DFF_P_} $eco_flop_cell $previous_next ungated [channel_place 7]]
set previous_high [eco_net eco_mark_previous]
eco_cell eco_mark_previous_inverter INVx2_ASAP7_75t_$eco_tag [list A [[$previous findITerm QN] getNet] Y $previous_high] \
    [channel_place 7]
set flops [list $previous]

# OR the marks of each pair of neighbouring tiles in the channel beside the inner tile of the pair, with tile
# 7's mark of the last cycle in the north-west pair
set pairs {}
foreach {outer inner} {0 1 3 2 7 6 4 5} {
    set net [eco_net eco_mark_pair_$inner]
    set inputs [list A [lindex $marks $outer] B [lindex $marks $inner]]
    if {$outer == 7} {
        eco_cell eco_mark_pair_${inner}_gate OR3x2_ASAP7_75t_$eco_tag [concat $inputs [list C $previous_high Y $net]] [channel_place $inner]
    } else {
        eco_cell eco_mark_pair_${inner}_gate OR2x4_ASAP7_75t_$eco_tag [concat $inputs [list Y $net]] [channel_place $inner]
    }
    lappend pairs $net
}

# Mark the word at edge 28: D = rst_n_unwrap & (|estimate_mark | mark_previous)
set south_any [eco_net eco_mark_south]
eco_cell eco_mark_south_gate OR2x2_ASAP7_75t_$eco_tag [list A [lindex $pairs 0] B [lindex $pairs 1] Y $south_any] $middle_place
set north_any [eco_net eco_mark_north]
eco_cell eco_mark_north_gate OR2x2_ASAP7_75t_$eco_tag [list A [lindex $pairs 2] B [lindex $pairs 3] Y $north_any] $middle_place
set tiles_clear [eco_net eco_mark_tiles_clear]
eco_cell eco_mark_tiles_gate NOR2x1_ASAP7_75t_$eco_tag [list A $south_any B $north_any Y $tiles_clear] $middle_place
set word_next [eco_net eco_mark_next_28]
eco_cell eco_mark_word_gate NOR2x1_ASAP7_75t_$eco_tag [list A $reset_middle B $tiles_clear Y $word_next] $middle_place
lappend flops [eco_flop [eco_register_name mark_line 28 {$_DFF_P_}] $eco_flop_cell $word_next ungated $middle_place]

# Carry the word's mark to edge 33, cleared in reset: D = rst_n_unwrap & mark_line[s-1]
for {set stage 29} {$stage <= 33} {incr stage} {
    set place [eco_between $middle_place $collector_place [expr {($stage - 28) / 5.0}]]
    set next [eco_net eco_mark_next_$stage]
    eco_cell eco_mark_shift_$stage NOR2x1_ASAP7_75t_$eco_tag [list A $reset_middle B [[[lindex $flops end] findITerm QN] getNet] \
        Y $next] $place
    lappend flops [eco_flop [eco_register_name mark_line $stage {$_DFF_P_}] $eco_flop_cell $next ungated $place]
}
set word_clear [[[lindex $flops end] findITerm QN] getNet]

# Take the word's mark into each collector's lane loads: load = (tile valid & not in reset) & ~mark_line[33].
# The mask goes between each collector's load gate and the buffers behind it, so that the nets into the load
# flip-flops keep their wires. Each mask's copy of the mark comes from a buffer in the channel straight across
# the SRAM row from it, so that no mark wire runs along the crowded rows next to the tiles.
set load_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match {g_collector*.load*} [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco: [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} { error "eco: an inverter ([$driver getName]) lies between a load gate and its flip-flops" }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    dict set load_gates [$driver getName] [$net getName]
}
set trunk [eco_net eco_mark_clear_trunk]
eco_cell eco_mark_clear_root BUFx12f_ASAP7_75t_$eco_tag [list A $word_clear Y $trunk] [eco_centre [[lindex $flops end] getName]]
set count 0
dict for {gate net} $load_gates {
    lassign [eco_centre $gate] x y
    set branch [eco_net eco_mark_clear_$count]
    eco_cell eco_mark_clear_${count}_buffer BUFx4_ASAP7_75t_$eco_tag [list A $trunk Y $branch] \
        [list $x [expr {$y < [lindex $collector_place 1] ? $channel_south : $channel_north}]]
    set unmasked [eco_net eco_collector_load_$count]
    eco_reconnect $gate Y $unmasked
    eco_cell eco_collector_mask_$count AND2x2_ASAP7_75t_$eco_tag [list A $unmasked B $branch Y [$block findNet $net]] [list $x $y]
    incr count
}
puts "stage: $::env(LEVEL) collector loads masked behind $count load gates"

# Chain each new flip-flop into the chain of its nearest neighbour
eco_scan_insert_each $flops

# Place the new cells and drop the wires of the changed nets
global_connect
eco_legalize $keep_out
eco_drop_wires

# Pad the scan paths into the new flip-flops for hold, which sit on later clock leaves than their chain
# neighbours, with the start design held. Setup is not repaired here: a repair of the new nets on estimated
# wires put some 50 buffers into the crowded spine, and the router then did not close (runs/eco1.rst).
estimate_parasitics -placement
eco_hold_start
repair_timing -hold -hold_margin $hold_margin
eco_release_start
global_connect
eco_legalize $keep_out

# Route what changed globally, and time the new paths on the global routes
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets {estimate_mark*}] -group_path_count 8 -digits 1 \
    > $::env(BUILD_DIR)/reports/eco1.global_mark.txt
report_checks -path_delay max -from [get_cells {mark_line*33*}] -group_path_count 8 -digits 1 \
    >> $::env(BUILD_DIR)/reports/eco1.global_mark.txt

# Route in detail and fill
# A call that does not close goes on from its own wires in the next; three are allowed
set route_calls 0
set violations -1
while {$violations != 0 && $route_calls < 3} {
    file delete -force $::env(BUILD_DIR)/reports/eco1_drc.rpt
    detailed_route -output_drc $::env(BUILD_DIR)/reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    set violations [eco_route_violations $::env(BUILD_DIR)/reports/eco1_drc.rpt]
    incr route_calls
    puts "stage: $::env(LEVEL) routing call $route_calls leaves $violations violations"
}
if {$violations != 0} { error "eco: $violations routing violations left after $route_calls calls" }
filler_placement $fill_cells
check_placement
check_supply_connections 1
eco_report_cells $::env(BUILD_DIR)/reports/eco1_cells.tsv

# Save ahead of extraction, which drops the router's patches
save_stage eco1

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing eco1
report_checks -path_delay max -through [get_nets {estimate_mark*}] -group_path_count 8 -digits 1 > $::env(BUILD_DIR)/reports/eco1.mark.txt
report_checks -path_delay max -from [get_cells {mark_line*33*}] -group_path_count 8 -digits 1 >> $::env(BUILD_DIR)/reports/eco1.mark.txt
