# Tile ECO 1 final database, as for the released tile

source $flow_dir/cpr_tile/final.tcl
