# Tile ECO 1 views for the top, as for the released tile

source $flow_dir/cpr_tile/views.tcl
