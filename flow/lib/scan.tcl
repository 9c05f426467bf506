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
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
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

# Hang an output port on a net, dropping a tie cell that is left without loads
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach inst $drivers {
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# Stitch chains from scan_in[n] to scan_out[n]; QN feeds the next SI, so chains invert
proc stitch_scan_chains {chains} {
    set ordered [order_chains [scan_flops] $chains]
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
