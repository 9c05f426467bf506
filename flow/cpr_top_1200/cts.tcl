# Top clock tree, 1,200 MHz grade: the released top's

source $flow_dir/cpr_top/cts.tcl
