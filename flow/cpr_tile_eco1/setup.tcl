# Tile ECO 1 settings: those of the released tile

source $flow_dir/cpr_tile/setup.tcl
source $flow_dir/eco/eco.tcl

# The mark output stands between the last estimate pin and the corrected symbols' valid pin
set mark_pin est_out_mark
set mark_pin_after {est_out_data[7]}
set mark_pin_before sym_out_valid

# Cells of the mark logic, in the flavour of the released tile's own small gates
set eco_flop_cell SDFHx1_ASAP7_75t_R
set eco_tag R
