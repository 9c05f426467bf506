# Top ECO 1 final database, as for the released top

source $flow_dir/cpr_top/final.tcl
