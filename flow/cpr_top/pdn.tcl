# Top supply grid

# Join every cell, SRAM and tile to the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M7, mesh on M8 and M9, pins on M9. Each rail has an M7 strap every 5.4 um and
# a mesh line every 12.8 um: beside the SRAMs the rails of the write and read registers end at the halos, and
# with 10.8 um to the next M7 strap and 25.6 um along it to the mesh their drop was 23 mV.
define_pdn_grid -name top_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 6.4
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 6.4
add_pdn_connect -grid top_grid -layers {M1 M2}
# Cut the stacks from the straps to the rails at 80 nm, since the default pitch leaves 34 nm between V6 cuts
# and V6 needs 45 nm
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins meet the M7 straps, with vias spread to the cut spacing
define_pdn_grid -macro -name tile_grid -cells cpr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps across their M4 rails and M6 straps across those, since M5 and M7 both run north. The M6
# straps stand 10.8 um apart for each rail, which leaves M6 over the SRAMs to the wires that cross them: at
# 5.4 um, under the M7 straps at 5.4 um, routing there did not close.
define_pdn_grid -macro -name sram_grid -cells fakeram7_64x256 -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
