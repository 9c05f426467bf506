# Tile settings, 1,200 MHz grade

source $flow_dir/cpr_tile/setup.tcl

# Fill in LVT and RVT only, so that the SLVT share counts logic alone
set fill_cells {}
foreach tag {L R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
