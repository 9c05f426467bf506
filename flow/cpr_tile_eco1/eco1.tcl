# Tile ECO 1 on the released routed tile

read_views
read_db $::env(ECO_START)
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

# Add the mark output on the free track halfway between its two neighbours on the north edge
set left [[lindex [[$block findBTerm $mark_pin_after] getBPins] 0] getBBox]
set right [[lindex [[$block findBTerm $mark_pin_before] getBPins] 0] getBBox]
set pin_x [expr {([$left xMin] + [$left xMax] + [$right xMin] + [$right xMax]) / 4}]
set pitch [[[ord::get_db_tech] findLayer $spine_pin_layer] getPitch]
if {($pin_x - ([$left xMin] + [$left xMax]) / 2) % $pitch} { error "eco: $mark_pin would lie off the $spine_pin_layer tracks" }
set mark_net [eco_net $mark_pin]
set mark_port [odb::dbBTerm_create $mark_net $mark_pin]
$mark_port setIoType OUTPUT
$mark_port setSigType SIGNAL
set pin_location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
place_pin -pin_name $mark_pin -layer $spine_pin_layer -location $pin_location -force_to_die_boundary
puts "stage: $::env(LEVEL) $mark_pin placed on $spine_pin_layer at x = [ord::dbu_to_microns $pin_x] um"

# Signals of the released tile, as the flip-flops' inverting outputs give them
set reset_low [eco_pin_net {reset_n$_DFF_P_} QN]
set sum_nonzero [eco_pin_net {coarse_atan.angle_zero$_DFF_P_} QN]
set valid_low [eco_pin_net {estimate_valid[15]$_SDFF_PP0_} QN]
set hold_clock [eco_pin_net hold_gate.u_cell GCLK]

# Rough places: the hold state beside the hold register's gate, the mark line from the coarse zero flag
# toward the new pin, and the port drivers at the pin
set hold_place [eco_centre hold_gate.u_cell]
set zero_place [eco_centre {coarse_atan.angle_zero$_DFF_P_}]

# Copy the reset for the new gates, so that the reset tree keeps its loads
set reset_copy [eco_net eco_reset_low]
eco_cell eco_reset_buffer BUFx2_ASAP7_75t_$eco_tag [list A $reset_low Y $reset_copy] $zero_place

# Set hold_loaded on the first valid window with a nonzero coarse sum, clear it in reset:
# D = reset_n & (hold_loaded | ~coarse_zero)
set sum_zero [eco_net eco_coarse_zero]
eco_cell eco_coarse_zero_inverter INVx1_ASAP7_75t_$eco_tag [list A $sum_nonzero Y $sum_zero] $hold_place
set loaded_next [eco_net eco_hold_loaded_next]
set loaded [eco_cell {hold_loaded$_SDFF_PP0_} $eco_flop_cell [list D $loaded_next CLK $hold_clock \
    SE [eco_nearest_net $hold_place SE *]] $hold_place]
set loaded_low [eco_net eco_hold_loaded_low]
[$loaded findITerm QN] connect $loaded_low
eco_cell eco_hold_loaded_gate AOI21x1_ASAP7_75t_$eco_tag [list A1 $loaded_low A2 $sum_zero B $reset_copy Y $loaded_next] $hold_place

# Start the mark at edge 16: D = reset_n & estimate_valid[15] & coarse_zero & ~hold_loaded
set none_low [eco_net eco_mark_terms]
eco_cell eco_mark_terms_gate NOR3x1_ASAP7_75t_$eco_tag [list A $reset_copy B $valid_low C $sum_nonzero Y $none_low] $zero_place
set mark_next [eco_net eco_mark_next_16]
eco_cell eco_mark_gate AND2x2_ASAP7_75t_$eco_tag [list A $none_low B $loaded_low Y $mark_next] $zero_place
set flops [list [eco_flop [eco_register_name mark_line 16 {$_SDFF_PP0_}] $eco_flop_cell $mark_next ungated $zero_place]]

# Shift the mark with the valid line to edge 27, cleared in reset: D = reset_n & mark_line[s-1]
set pin_place [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 2.0}]]
for {set stage 17} {$stage <= 27} {incr stage} {
    set place [eco_between $zero_place $pin_place [expr {($stage - 16) / 11.0}]]
    set previous_low [[[lindex $flops end] findITerm QN] getNet]
    set next [eco_net eco_mark_next_$stage]
    eco_cell eco_mark_shift_$stage NOR2x1_ASAP7_75t_$eco_tag [list A $reset_copy B $previous_low Y $next] $place
    lappend flops [eco_flop [eco_register_name mark_line $stage {$_SDFF_PP0_}] $eco_flop_cell $next ungated $place]
}

# Drive the port from edge 27's flip-flop through an inverter and a port buffer, and hold the port net
set mark_high [eco_net eco_mark_out]
eco_cell eco_mark_inverter INVx1_ASAP7_75t_$eco_tag [list A [[[lindex $flops end] findITerm QN] getNet] Y $mark_high] $pin_place
eco_cell eco_mark_port_buffer BUFx4_ASAP7_75t_$eco_tag [list A $mark_high Y $mark_net] $pin_place
$mark_net setDoNotTouch 1

# Chain each new flip-flop into the chain of its nearest neighbour
eco_scan_insert_each [concat [list $loaded] $flops]

# Read the constraints again, so that the new port takes the estimate's budget
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable

# Place the new cells and drop the wires of the changed nets. Nothing is repaired ahead of routing, since the
# released tile's wires are extracted and the new ones are only estimated until they exist.
global_connect
eco_legalize
eco_drop_wires

# Route what changed globally, and time the new paths on the global routes
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_ports $mark_pin] -digits 1 > $::env(BUILD_DIR)/reports/eco1.global_mark.txt
report_checks -path_delay max -to [get_pins {mark_line*/D hold_loaded*/D}] -group_path_count 13 -digits 1 \
    >> $::env(BUILD_DIR)/reports/eco1.global_mark.txt

# Route in detail and fill
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $fill_cells
check_placement
check_supply_connections 1
eco_report_cells $::env(BUILD_DIR)/reports/eco1_cells.tsv

# Save ahead of extraction, which drops the router's patches
save_stage eco1

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing eco1
report_checks -path_delay max -to [get_ports $mark_pin] -digits 1 > $::env(BUILD_DIR)/reports/eco1.mark.txt
report_checks -path_delay max -to [get_pins {mark_line*/D hold_loaded*/D}] -group_path_count 13 -digits 1 \
    >> $::env(BUILD_DIR)/reports/eco1.mark.txt
