# Top pins

set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2.0}]

# Symbols enter on the west edge and leave on the east edge, symbol 0 at the south. The input valid
# stands between the south and north rows' symbols, because it enables the input registers of all
# eight tiles and from the corner it missed setup on its way to the middle of the die.
set symbols_in [port_bits sym_in_data]
set half [expr {[llength $symbols_in] / 2}]
place_pin_row [concat [lrange $symbols_in 0 [expr {$half - 1}]] [port_bits sym_in_valid] [lrange $symbols_in $half end]] \
    $symbol_pin_layer west $core_bottom $core_top
place_pin_row [concat [port_bits sym_out_valid] [port_bits sym_out_data]] $symbol_pin_layer east $core_bottom $core_top

# Clock, reset and configuration on the north edge, over the middle of the spine
set north {}
foreach pattern {cfg_in_valid cfg_in_ready cfg_in_data clk rst_n cfg_out_valid cfg_out_ready cfg_out_data} {
    lappend north {*}[port_bits $pattern]
}
place_pin_row $north $edge_pin_layer north [expr {$middle - 20}] [expr {$middle + 20}]

# Scan on the south edge
set south {}
foreach pattern {scan_in scan_en scan_out} { lappend south {*}[port_bits $pattern] }
place_pin_row $south $edge_pin_layer south [expr {$middle - 10}] [expr {$middle + 10}]

check_pins_placed
