# Scan insertion on the database

# Scan twin of a plain flip-flop master, or empty
proc scan_twin {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} { return "" }
    return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
}

# Cell area in um2 with every flip-flop counted at its scan twin's size
proc scan_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin ne ""} { set master $twin }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Net of a port, made if the port drives or reads nothing yet
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an instance's pin, made if the pin is open
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[\[\]]} "[$inst getName]_$pin" _]]
        $iterm connect $net
    }
    return $net
}

# Replace each plain flip-flop by its scan twin, under the same name, with SE on scan_en
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "stage: $::env(LEVEL) scan flip-flops swapped in: $swapped"
}

# Scan flip-flops of the design, optionally only those under an instance prefix
proc scan_flops {{prefix ""}} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$prefix ne "" && ![string match $prefix* [$inst getName]]} continue
        lappend flops $inst
    }
    return $flops
}

# Order flip-flops in columns from west to east, each column up then down, cut into equal chains
proc order_chains {flops chains} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set per_chain [expr {int(ceil(double([llength $placed]) / $chains))}]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set column_size [expr {max(1, int(sqrt([llength $members])))}]
        set chain_order {}
        set column 0
        for {set start 0} {$start < [llength $members]} {incr start $column_size} {
            set part [lsort -integer -index 2 [lrange $members $start [expr {$start + $column_size - 1}]]]
            if {$column % 2} { set part [lreverse $part] }
            lappend chain_order {*}[lmap item $part { lindex $item 0 }]
            incr column
        }
        lappend ordered $chain_order
    }
    return $ordered
}

# Remove a net that nothing reads, with the tie cells, buffers and inverters that drive only it, and then
# their inputs in turn, so that an old tie-off leaves no driver behind under a port's name
proc drop_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_idle_tie $input }
}

# Hang an output port on a net, in place of its tie-off
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_idle_tie $old
    }
    $bterm connect $net
}

# Hang an instance's scan input on a net, in place of its tie-off
proc feed_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        drop_idle_tie $old
    }
    $iterm connect $net
}

# End every chain on a valid flip-flop: it has a reset value and takes no data, so scan_out is known after
# reset whatever the datapath holds. Each chain takes the free one nearest to its end, from any chain.
proc end_on_valid_flops {ordered} {
    set candidates {}
    foreach members $ordered {
        foreach inst $members {
            if {[string match {*valid*$_SDFF*} [$inst getName]]} { lappend candidates $inst }
        }
    }
    set result {}
    foreach members $ordered {
        lassign [[lindex $members end] getLocation] end_x end_y
        set best -1
        set best_distance 0
        set index 0
        foreach inst $candidates {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} { error "scan: no free valid flip-flop to end a chain of [llength $members]" }
        lappend result [list [lindex $candidates $best]]
        set candidates [lreplace $candidates $best $best]
    }
    set chosen [concat {*}$result]
    set chains {}
    foreach members $ordered last $result {
        set kept {}
        foreach inst $members {
            if {[lsearch -exact $chosen $inst] < 0} { lappend kept $inst }
        }
        lappend chains [concat $kept $last]
    }
    return $chains
}

# Stitch chains from scan_in[n] to scan_out[n]; QN feeds the next SI, so chains invert
proc stitch_scan_chains {chains} {
    set ordered [end_on_valid_flops [order_chains [scan_flops] $chains]]
    set chain 0
    foreach members $ordered {
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [pin_net $inst QN]
        }
        drive_port "scan_out\[$chain\]" $previous
        puts "stage: $::env(LEVEL) scan chain $chain: [llength $members] flip-flops"
        incr chain
    }
}

# Give each top flip-flop to the nearest tile that still has room, so that every chain segment is local
proc share_flops_by_tile {flops tiles} {
    set capacity [expr {int(ceil(double([llength $flops]) / [llength $tiles]))}]
    set centres {}
    foreach tile $tiles {
        set box [$tile getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pairs {}
    set index 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        foreach {cx cy} $centres {
            lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index [expr {[llength $pairs] % [llength $tiles]}]]
        }
        incr index
    }
    set taken [lrepeat [llength $flops] -1]
    set counts [lrepeat [llength $tiles] 0]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance flop tile
        if {[lindex $taken $flop] >= 0 || [lindex $counts $tile] >= $capacity} continue
        lset taken $flop $tile
        lset counts $tile [expr {[lindex $counts $tile] + 1}]
    }
    set groups [lrepeat [llength $tiles] {}]
    foreach inst $flops tile $taken {
        lset groups $tile [concat [lindex $groups $tile] [list $inst]]
    }
    return $groups
}

# Stitch top chain n through its own segment, then through the chains of tile n in turn
proc stitch_top_chains {chains tile_chains} {
    set block [ord::get_db_block]
    set tiles {}
    for {set index 0} {$index < $chains} {incr index} { lappend tiles [$block findInst u_tile$index] }
    set groups [share_flops_by_tile [scan_flops] $tiles]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set previous [port_net "scan_in\[$chain\]"]
        set members [lindex [order_chains [lindex $groups $chain] 1] 0]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [pin_net $inst QN]
        }
        set tile [lindex $tiles $chain]
        for {set part 0} {$part < $tile_chains} {incr part} {
            feed_pin $tile "scan_in\[$part\]" $previous
            set previous [pin_net $tile "scan_out\[$part\]"]
        }
        drive_port "scan_out\[$chain\]" $previous
        puts "stage: $::env(LEVEL) scan chain $chain: [llength $members] flip-flops, then [$tile getName]"
    }
}

# Free scan_en from its case analysis, so that repairs and reports also see the scan paths of shift mode
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    puts "stage: $::env(LEVEL) scan_en free, shift paths timed"
}
