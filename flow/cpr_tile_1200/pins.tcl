# Tile pins, 1,200 MHz grade

# Symbols, phase, estimate, configuration, clock, reset and scan on the spine edge, lanes from west to east
set lanes [expr {[llength [port_bits sym_in_data]] / 16}]
set lane_bits {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits {}
    foreach bus {sym_in_data sym_dly_data sym_out_data} {
        lappend bits {*}[lrange [port_bits $bus] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    }
    lappend lane_bits $bits
}
set middle {}
foreach pattern {cfg_thr_inner cfg_thr_outer cfg_offset cfg_window sym_in_valid rst_n scan_en scan_in clk scan_out
                 phase_in_valid phase_in_data est_out_valid est_out_data est_out_mark sym_out_valid sym_out_sat} {
    lappend middle {*}[port_bits $pattern]
}
set half [expr {$lanes / 2}]
set spine_order [concat {*}[lrange $lane_bits 0 [expr {$half - 1}]] $middle {*}[lrange $lane_bits $half end]]

set core [[ord::get_db_block] getCoreArea]
place_pin_row $spine_order $spine_pin_layer north [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]]

# Neighbour links on the short edges, each pair across a channel at the same height
set west_pairs {}
set east_pairs {}
foreach {west east} {nbr_prev_coarse_in nbr_next_coarse_late nbr_prev_coarse_late nbr_next_coarse_in
                     nbr_prev_fine_in nbr_next_fine_late nbr_prev_fine_late nbr_next_fine_in} {
    lappend west_pairs {*}[port_bits ${west}_valid] {*}[port_bits ${west}_data]
    lappend east_pairs {*}[port_bits ${east}_valid] {*}[port_bits ${east}_data]
}
set west_only {}
foreach west {nbr_prev_coarse_early nbr_prev_fine_early} {
    lappend west_only {*}[port_bits ${west}_valid] {*}[port_bits ${west}_data]
}
set west_order [concat $west_pairs $west_only]

# Centre the west column on the edge and give the east column the same heights
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $link_pin_layer] getPitch]]
set step [expr {int(round($link_pin_pitch / $track_pitch))}]
set tracks [free_tracks $link_pin_layer y [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]]
set first [expr {([llength $tracks] - $step * ([llength $west_order] - 1)) / 2}]
if {$first < 0} { error "pins: [llength $west_order] link pins do not fit on the short edge" }
set heights {}
foreach name $west_order {
    lappend heights [ord::dbu_to_microns [lindex $tracks $first]]
    incr first $step
}
place_pins_at $west_order $link_pin_layer west $heights
place_pins_at $east_pairs $link_pin_layer east [lrange $heights 0 [expr {[llength $east_pairs] - 1}]]

check_pins_placed
