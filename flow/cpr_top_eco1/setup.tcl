# Top ECO 1 settings: those of the released top

source $flow_dir/cpr_top/setup.tcl
source $flow_dir/eco/eco.tcl

# Cells of the mark logic
set eco_flop_cell SDFHx1_ASAP7_75t_R
set eco_tag R

# Rows kept free of new cells along each tile, in microns
set tile_keep_out 5

# Distance of the mark chains from the SRAM rows into the center channel, in microns
set channel_inset 3
