# Stage map of the tile: the edge of every register and clock gate

# Stages of the tile, by the edge that registers them
set stage_names {
    3  "fold, input registers"
    4  "squares, phase reference"
    5  "ring decision and gain, phi4"
    6  "coarse unit vectors"
    7  "first-k and pair sums, early link"
    8  "last-k and own sums from pairs, late links"
    9  "coarse neighbor capture"
    10 "coarse window sum, zero flag"
    11 "coarse arctangent: fold, iteration 0"
    12 "coarse arctangent: iterations 1 and 2"
    13 "coarse arctangent: iterations 3 and 4"
    14 "coarse arctangent: iterations 5 and 6"
    15 "coarse arctangent: iterations 7 and 8, rounding"
    16 "unfold, zero rule, middle decision, f"
    17 "fine unit vectors"
    18 "first-k and pair fine sums, early link"
    19 "last-k and own fine sums from pairs, late links"
    20 "fine neighbor capture"
    21 "fine window sum, zero flag"
    22 "fine arctangent: fold, iteration 0"
    23 "fine arctangent: iterations 1 and 2"
    24 "fine arctangent: iterations 3 and 4"
    25 "fine arctangent: iterations 5 and 6"
    26 "fine arctangent: iterations 7 and 8, rounding"
    27 "unfold, zero rule, estimate output"
    30 "phase input register"
    31 "sine and cosine, delayed symbol input"
    32 "products and sums"
    33 "round, saturate, output register"
}

# Longest less shortest stage delay allowed, as a share of the period
set band_share 0.2

# Edge of every register and clock gate of the tile, from the RTL. In a name, [*] stands for any index and [S] for
# the index that gives the edge, where the edge column reads S. A register's own bit index is left off.
set register_edges {
    reset_n                                    3
    input_gate.u_cell                          3
    estimate_valid[S]                          S
    gate[S].stage_gate.u_cell                  S
    threshold_pipe[S].inner_held               S
    threshold_pipe[S].outer_held               S
    offset_pipe[S].offset_held                 S
    window_pipe[S].window_held                 S

    front[*].lane.input_gate.u_cell            3
    front[*].lane.gate[S].stage_gate.u_cell    S
    front[*].lane.magnitude_i                  3
    front[*].lane.magnitude_q                  3
    front[*].lane.same_sign                    3
    front[*].lane.reference                    4
    front[*].lane.power                        4
    front[*].lane.phi4                         5
    front[*].lane.middle                       5
    front[*].lane.coarse_x                     6
    front[*].lane.coarse_y                     6
    front[*].lane.delay[S].phi4_held           S
    front[*].lane.delay[S].middle_held         S
    front[*].lane.fine_angle                   16
    front[*].lane.fine_middle                  16
    front[*].lane.fine_x                       17
    front[*].lane.fine_y                       17

    hold_gate.u_cell                           16
    coarse_hold                                16
    hold_loaded                                16
    mark_line[S]                               S
    coarse_pipe[S].coarse_held                 S
    est_out_data                               27

    phase_gate.u_cell                          30
    phase                                      30
    rotation_valid[S]                          S
    rotator[*].lane.gate[S].stage_gate.u_cell  S
    rotator[*].lane.output_gate.u_cell         33
    rotator[*].lane.cosine_copy                31
    rotator[*].lane.sine_copy                  31
    rotator[*].lane.in_phase                   31
    rotator[*].lane.quadrature                 31
    rotator[*].lane.rotated_i                  32
    rotator[*].lane.rotated_q                  32
    rotator[*].lane.symbol_out                 33
    sym_out_sat                                33
}

# The coarse and the fine estimate share these units: register, edge in the coarse unit, edge in the fine unit
set window_edges {
    gate[0].stage_gate.u_cell   7   18
    gate[1].stage_gate.u_cell   8   19
    gate[2].stage_gate.u_cell   9   20
    gate[3].stage_gate.u_cell   10  21
    early_gate.u_cell           7   18
    late_gate.u_cell            8   19
    previous_early_data         7   18
    pair_x_1                    7   18
    pair_y_1                    7   18
    window_1                    7   18
    previous_late_data          8   19
    next_late_data              8   19
    own_x_2                     8   19
    own_y_2                     8   19
    own_x_3                     9   20
    own_y_3                     9   20
    previous_sum                9   20
    next_sum                    9   20
    sum_x                       10  21
    sum_y                       10  21
    sum_zero                    10  21
}
set arctangent_edges {
    gate[1].stage_gate.u_cell   11  22
    gate[2].stage_gate.u_cell   12  23
    gate[3].stage_gate.u_cell   13  24
    gate[4].stage_gate.u_cell   14  25
    gate[5].stage_gate.u_cell   15  26
    total_1                     11  22
    spread_1                    11  22
    octant_1                    11  22
    zero_1                      11  22
    x_2                         12  23
    y_2                         12  23
    turn_2                      12  23
    octant_2                    12  23
    zero_2                      12  23
    x_3                         13  24
    y_3                         13  24
    turn_3                      13  24
    octant_3                    13  24
    zero_3                      13  24
    x_4                         14  25
    y_4                         14  25
    turn_4                      14  25
    octant_4                    14  25
    zero_4                      14  25
    octant_angle                15  26
    octant_5                    15  26
    angle_zero                  15  26
}
foreach {unit rows} [list window $window_edges atan $arctangent_edges] {
    foreach {name coarse fine} $rows {
        lappend register_edges coarse_$unit.$name $coarse fine_$unit.$name $fine
    }
}

# Output ports, by the edge of the register that takes them: a neighbor's capture, or a stage of the top
set port_edges {
    nbr_*_coarse_*   9
    nbr_*_fine_*     20
    est_out_*        28
    sym_out_*        34
    scan_out*        scan
}

# Turn a register name of the table into a pattern of instance names, which may end in a bit index
proc name_pattern {name} {
    set pattern [string map {{[*]} {\[\d+\]} {[S]} {\[(\d+)\]} . {\.} {[} {\[} {]} {\]}} $name]
    return "^$pattern\(?:\\\[\\d+\\\])?\$"
}

set patterns {}
foreach {name edge} $register_edges {
    lappend patterns $name [name_pattern $name] $edge
}

# Rows of the table that take one register or clock gate name, as row and edge pairs
proc register_rows {name} {
    global patterns
    set register [regsub {\$_.*$} [string map {\\ {}} $name] {}]
    set found {}
    foreach {row pattern edge} $patterns {
        if {[regexp $pattern $register -> index]} {
            lappend found $row [expr {$edge eq "S" ? $index : $edge}]
        }
    }
    return $found
}

# Map every register and clock gate of the loaded design to exactly one edge, into the callers' instance_edge
# and row_used
proc map_register_edges {} {
    upvar instance_edge instance_edge row_used row_used
    set instance_edge [dict create]
    set unmapped {}
    set ambiguous {}
    set row_used [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isSequential]} continue
        set name [string map {\\ {}} [$instance getName]]
        set found [register_rows $name]
        if {[llength $found] == 0} {
            lappend unmapped $name
        } elseif {[llength $found] > 2} {
            lappend ambiguous "$name ([join [dict keys $found] {, }])"
        } else {
            lassign $found row edge
            dict set instance_edge $name $edge
            dict lappend row_used $edge $row
        }
    }
    progress "[dict size $instance_edge] registers and clock gates mapped"
    if {[llength $unmapped]} {
        fail "[llength $unmapped] registers in no stage: [join [lrange $unmapped 0 9] {, }]"
    }
    if {[llength $ambiguous]} {
        fail "[llength $ambiguous] registers in two stages: [join [lrange $ambiguous 0 9] {, }]"
    }
}
