# Top settings, 1,200 MHz grade

source $flow_dir/cpr_top/setup.tcl

# Flavour counts and the SLVT repair
source $flow_dir/grade1200/vt.tcl
