# Tile views, 1,200 MHz grade: those of the released tile

source $flow_dir/cpr_tile/views.tcl
