Flat timing of the top
======================

``make flat-timing`` times the whole block in one session: the top's routed
netlist and parasitics, and the tile's routed netlist and parasitics under
each of the eight tile instances, with ``constraints/cpr_top.func.sdc`` and
``constraints/cpr_top.shift.sdc`` at the slow (SS) and fast (FF) corners.
The netlists and SPEF files are extracted from the final layouts by
``scripts/level_netlist.tcl``. Sign-off times the top against the tile's
Liberty views instead, so this run is the one that sees the tiles' own
wires on the paths that cross a tile's ports.

The run below was made at commit aec837e in a fresh clone, on layouts that
``make`` built there. Each mode took about 28 s on 4 threads.

Results
-------

Slack in ps. "Tile boundary" is the worst path that enters or leaves a
tile, and "Neighbor link" the worst of the 17 link groups (each tile pair in
both directions, the wrap from tile 0's early link to tile 7, and the spine
register between tile 7 and tile 0).

====== ====== ====== ============ ============= ============= ===========================
Mode   Corner Check  Whole block  Tile boundary Neighbor link Worst link group
====== ====== ====== ============ ============= ============= ===========================
func   SS     setup  +9.2         +83.5         +131.5        tile 3 to tile 4
func   SS     hold   +30.8        +74.4         +111.5        tile 1 to tile 0
func   FF     setup  +169.3       +415.7        +493.6        tile 4 to tile 3
func   FF     hold   +8.3         +33.4         +33.4         tile 1 to tile 0
shift  SS     setup  +783.8       +7,330.0      +9,242.5      tile 3 to tile 4
shift  SS     hold   +30.8        +74.4         +111.5        tile 1 to tile 0
shift  FF     setup  +834.7       +7,616.7      +9,604.6      tile 4 to tile 3
shift  FF     hold   +8.3         +33.4         +33.4         tile 1 to tile 0
====== ====== ====== ============ ============= ============= ===========================

No figure is negative or missing, and the script reports PASS in both
modes. The worst paths of the functional mode::

    whole design      slow setup    9.2   cfg_in_data[2] -> u_config.cfg_out_data[0]$_DFF_P_/D
    any tile boundary slow setup   83.5   g_feeder_data[3].word[111]$_DFF_P_/QN -> u_tile3/front[6].lane.magnitude_i[7]$_DFF_P_/D
    tile 3 to tile 4  slow setup  131.5   u_tile3/fine_window.next_late_data[12]$_SDFF_PP0_/QN -> u_tile4/fine_window.previous_sum[12]$_DFF_P_/D
    whole design      fast hold     8.3   u_tile4/rotator[7].lane.in_phase[3]$_DFF_P_/QN -> u_tile4/rotator[7].lane.symbol_out[1]$_SDFF_PP0_/SI
    tile 1 to tile 0  fast hold    33.4   u_tile1/fine_window.previous_late_data[8]$_SDFF_PP0_/QN -> u_tile0/fine_window.next_sum[8]$_DFF_P_/D

The worst hold path of the block lies inside tile 4, on a scan input of its
rotator. The worst path that crosses a tile boundary at FF is the late fine
link from tile 1 to tile 0, at +33.4 ps.

The layouts of commit dd304b2, whose grid cut its V6 stacks at the default
pitch, gave +2.4 ps of setup at SS (tile 3's estimate output into the
top's unwrap stage) and +8.3 ps of hold at FF in the same run.

What it does not cover
----------------------

The SRAM macros are timed with their typical-only view, so the paths that
touch them are estimates. One set of RC rules serves both corners, and no
crosstalk is analyzed. Sign-off's own timing of the top, against the tile's views, is in
``runs/signoff_3.rst``.
