# Tile settings, 1,200 MHz grade

source $flow_dir/cpr_tile/setup.tcl

# Flavour counts and the SLVT repair
source $flow_dir/grade1200/vt.tcl
