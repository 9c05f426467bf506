# Tile clock tree, 1,200 MHz grade: the released tile's

source $flow_dir/cpr_tile/cts.tcl
