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

The run below was made at commit a053d8a in a fresh clone, on layouts that
``make signoff`` built there, as a step of that run. Each mode took about
16 s.

Results
-------

Slack in ps. "Tile boundary" is the worst path that enters or leaves a
tile, and "Neighbor link" the worst of the 17 link groups (each tile pair in
both directions, the wrap from tile 0's early link to tile 7, and the spine
register between tile 7 and tile 0).

====== ====== ====== ============ ============= ============= ===========================
Mode   Corner Check  Whole block  Tile boundary Neighbor link Worst link group
====== ====== ====== ============ ============= ============= ===========================
func   SS     setup  +17.7        +92.6         +166.4        tile 3 to tile 4
func   SS     hold   +30.8        +91.1         +117.0        tile 5 to tile 4
func   FF     setup  +169.5       +435.8        +500.8        tile 3 to tile 4
func   FF     hold   +8.3         +40.1         +40.1         tile 1 to tile 0
shift  SS     setup  +801.9       +7,366.2      +9,277.4      tile 3 to tile 4
shift  SS     hold   +30.8        +91.1         +117.0        tile 5 to tile 4
shift  FF     setup  +842.7       +7,636.8      +9,611.8      tile 3 to tile 4
shift  FF     hold   +8.3         +40.1         +40.1         tile 1 to tile 0
====== ====== ====== ============ ============= ============= ===========================

No figure is negative or missing, and the script reports PASS in both
modes. The worst paths of the functional mode::

    whole design      slow setup   17.7   u_tile2/rotator[4].lane.quadrature[3]$_DFF_P_/QN -> u_tile2/rotator[4].lane.rotated_i[15]$_DFF_P_/D
    any tile boundary slow setup   92.6   u_tile7/est_out_data[1]$_DFF_P_/QN -> u_unwrap.g_quadrant_step[7].step[0]$_DFF_P_/D
    tile 3 to tile 4  slow setup  166.4   u_tile3/estimate_valid[19]$_SDFF_PP0_/QN -> u_tile4/fine_window.previous_sum[10]$_DFF_P_/D
    whole design      fast hold     8.3   u_tile7/rotator[7].lane.in_phase[3]$_DFF_P_/QN -> u_tile7/rotator[7].lane.symbol_out[1]$_SDFF_PP0_/SI
    tile 1 to tile 0  fast hold    40.1   u_tile1/fine_window.previous_late_data[8]$_SDFF_PP0_/QN -> u_tile0/fine_window.next_sum[8]$_DFF_P_/D

The worst setup path of the block now lies inside tile 2's rotator, the
tile's own worst path, since the configuration path that limited the top
gained 25 ps (``runs/closure_4.rst``). The worst hold path lies inside
tile 7, on a scan input of its rotator. The worst path that crosses a tile
boundary at FF is the late fine link from tile 1 to tile 0, at +40.1 ps.

At commit aec837e the same run gave +9.2 ps of setup at SS, on
``cfg_in_data[2]`` to ``u_config.cfg_out_data[0]``, and +8.3 ps of hold at
FF. The layouts of commit dd304b2 gave +2.4 ps of setup at SS (tile 3's
estimate output into the top's unwrap stage) and +8.3 ps of hold at FF.

What it does not cover
----------------------

The SRAM macros are timed with their typical-only view, so the paths that
touch them are estimates. One set of RC rules serves both corners, and no
crosstalk is analyzed. Sign-off's own timing of the top, against the tile's views, is in
``runs/closure_4.rst``.
