# Tile views, 1,200 MHz grade: those of the released tile, with the tile's via cuts listed as obstructions
# as deep as its pin shapes reach (up to 1.0 um from the edge) and grown by 12 nm on every side. With the
# released 0.2 um of exact cuts, the grade top's router put two V4 cuts 24 nm from the tile's V4 at the inner
# end of a pin (the deck wants 33 nm), and two V2 cuts 25 nm corner to corner from a listed V2, which the
# router's spacing of 18 nm allows and the deck's corner rules (23 to 30 nm) may not.

set ::abstract_cut_band 1.2
set ::abstract_cut_grow 0.012
source $flow_dir/cpr_tile/views.tcl
