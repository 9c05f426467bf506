Speed grade 1200
================

The 1,200 MHz grade is release 1.1's function clocked at 833 ps, synthesized
and laid out anew in release 1.1's outlines as the levels ``cpr_tile_1200``
and ``cpr_top_1200`` (``grade1200.mk``). This record keeps the trial that
chose the levers and each run that decided something after it.

Trial
-----

The trial synthesized release 1.1's sources unchanged
(``build/grade1200/src``, no patch of the grade's own) at 833 ps with the
grade's constraints (``constraints/cpr_tile_1200.func.sdc`` and
``constraints/cpr_top_1200.func.sdc``), and ran release 1.0's floorplan,
global placement and placement repair on them: scan flip-flops swapped in
and stitched, the clock gates of the RTL, 5% OCV, 27 ps of setup
uncertainty. Synthesis mapped to LVT and RVT as for release 1.1. Layout read
SLVT too, but kept it out of every repair (``*_ASAP7_75t_SL`` among the
cells not to use). The tile ports keep release 1.0's shares of the period
(375 ps for the spine inputs, 540 ps for the phase, 500 ps for the
estimate, 375 ps for the corrected symbols, 415 ps for the links). The
top's tile macro in the trial was release 1.1's tile
(``build/cpr_tile_eco1/views``).

``make stage-paths-1200 PATHS_STAGE=gplace`` and ``PATHS_STAGE=place``
(``scripts/stage_paths.tcl`` and ``scripts/stage_paths.py``) gave the worst
slack of every tile stage on estimated wires with ideal clocks, the failing
paths, the RVT cells on them and the SLVT cells that they would need. The
estimate takes each cell's delay in the other flavour from the kit's
slow-corner Liberty (the median ratio is 0.770 from RVT to LVT and 0.632
from RVT to SLVT), swaps every RVT cell on a failing path to LVT first, and
then takes the cells that gain most on each path until its deficit is
covered. Global placement is the netlist as synthesis left it, before any
repair. Placement repair then swapped RVT cells to LVT, resized and
buffered.

.. list-table:: Tile stages in the trial at 833 ps (slow corner, ideal clocks)
   :header-rows: 1
   :widths: 6 36 12 9 9 9 12

   * - Edge
     - Stage
     - Global placement (ps)
     - Failing ends
     - RVT cells on them
     - SLVT cells needed
     - After placement repair (ps)
   * - 3
     - fold, input registers
     - +21.5
     - 0
     - 0
     - 0
     - +80.8
   * - 4
     - squares, phase reference
     - +3.1
     - 0
     - 0
     - 0
     - +44.0
   * - 5
     - ring decision and gain, phi4
     - +12.8
     - 0
     - 0
     - 0
     - +49.1
   * - 6
     - coarse unit vectors
     - +31.9
     - 0
     - 0
     - 0
     - +69.8
   * - 7
     - first-k and pair sums, early link
     - +14.8
     - 0
     - 0
     - 0
     - +49.2
   * - 8
     - last-k and own sums, late links
     - +48.4
     - 0
     - 0
     - 0
     - +55.2
   * - 9
     - coarse neighbor capture
     - +164.6
     - 0
     - 0
     - 0
     - +196.9
   * - 10
     - coarse window sum, zero flag
     - +13.1
     - 0
     - 0
     - 0
     - +52.9
   * - 11
     - coarse arctangent: fold, iteration 0
     - +43.1
     - 0
     - 0
     - 0
     - +51.2
   * - 12
     - coarse arctangent: iterations 1 and 2
     - +17.0
     - 0
     - 0
     - 0
     - +51.3
   * - 13
     - coarse arctangent: iterations 3 and 4
     - +15.2
     - 0
     - 0
     - 0
     - +51.0
   * - 14
     - coarse arctangent: iterations 5 and 6
     - +24.0
     - 0
     - 0
     - 0
     - +56.3
   * - 15
     - coarse arctangent: iterations 7 and 8, rounding
     - +14.2
     - 0
     - 0
     - 0
     - +51.5
   * - 16
     - unfold, zero rule, middle decision, f
     - +28.3
     - 0
     - 0
     - 0
     - +47.6
   * - 17
     - fine unit vectors
     - +33.1
     - 0
     - 0
     - 0
     - +110.9
   * - 18
     - first-k and pair fine sums, early link
     - +23.4
     - 0
     - 0
     - 0
     - +55.3
   * - 19
     - last-k and own fine sums, late links
     - +51.4
     - 0
     - 0
     - 0
     - +53.8
   * - 20
     - fine neighbor capture
     - +159.1
     - 0
     - 0
     - 0
     - +189.5
   * - 21
     - fine window sum, zero flag
     - +19.3
     - 0
     - 0
     - 0
     - +49.7
   * - 22
     - fine arctangent: fold, iteration 0
     - +42.9
     - 0
     - 0
     - 0
     - +43.3
   * - 23
     - fine arctangent: iterations 1 and 2
     - +22.3
     - 0
     - 0
     - 0
     - +48.1
   * - 24
     - fine arctangent: iterations 3 and 4
     - +13.6
     - 0
     - 0
     - 0
     - +45.0
   * - 25
     - fine arctangent: iterations 5 and 6
     - +26.5
     - 0
     - 0
     - 0
     - +51.6
   * - 26
     - fine arctangent: iterations 7 and 8, rounding
     - +15.1
     - 0
     - 0
     - 0
     - +42.9
   * - 27
     - unfold, zero rule, estimate output
     - +119.2
     - 0
     - 0
     - 0
     - +142.5
   * - 30
     - phase input register
     - +189.6
     - 0
     - 0
     - 0
     - +164.3
   * - 31
     - sine and cosine, delayed symbol input
     - +72.8
     - 0
     - 0
     - 0
     - +81.4
   * - 32
     - products and sums
     - -3.2
     - 1
     - 3
     - 0
     - +40.6
   * - 33
     - round, saturate, output register
     - +34.4
     - 0
     - 0
     - 0
     - +69.6

The tile's output ports had +129.4 ps at global placement and the scan
paths +288.7 ps. The one failing path at global placement runs from
``rotator[3].lane.sine_copy[4]`` to ``rotator[3].lane.rotated_q[15]`` in
the products and sums of stage 32. Three of its 18 cells are RVT, and LVT
in their place covers its 3.2 ps, so it needs no SLVT cell. The SLVT cap of
28% is 6,599 cells of the 23,571 at global placement.

============================== ================== ==================
Tile at 833 ps                 Global placement   Placement repair
============================== ================== ==================
Worst slack, slow corner       -3.2 ps            +40.6 ps
Failing endpoints              1                  0
Cells (no fill, taps counted)  23,571             24,540
LVT / RVT / SLVT cells         8,589 / 14,982 / 0 11,200 / 13,340 / 0
Utilization of the core rows   61.5%              63.3%
============================== ================== ==================

Synthesis at 833 ps gave 23,043 cells (3,500 registers), 790 more than
the same sources synthesized at 889 ps for ECO 1's equivalence reference
(22,253). Its global placement holds about the same share of LVT as
release 1.0's (8,589 of 23,571 cells, against 8,349 of 23,058), so the
speed comes from the mapping rather than from the flavour.

The plan expected 14 of the 29 stages to fail by 1 to 39 ps, about 230 ps
in all. That figure came from release 1.1's routed tile, whose netlist was
synthesized for 889 ps and repaired only to meet 889 ps. Synthesized
anew for 833 ps, the longest stages are mapped faster at the start, so the
trial found one failing path, and placement repair alone closed it.

The top at global placement failed 122 endpoints by up to 154.3 ps, and
after placement repair one, by 1.9 ps (``make path-classes-1200``,
``scripts/path_classes.tcl``, on estimated wires with ideal clocks):

.. list-table:: Failing path classes of the top in the trial (slow corner, ideal clocks)
   :header-rows: 1
   :widths: 46 12 14 12 14

   * - Class (start to end)
     - Ends, global placement
     - WNS, global placement (ps)
     - Ends, placement repair
     - WNS, placement repair (ps)
   * - unwrap step to unwrap phase
     - 4
     - -154.3
     - 0
     - met
   * - output collector to ``sym_out_data`` ports
     - 100
     - -103.2
     - 0
     - met
   * - tile ``est_out_data`` pin to unwrap step
     - 2
     - -67.5
     - 0
     - met
   * - ``cfg_in_data`` port to configuration response
     - 16
     - -54.5
     - 1
     - -1.9

The class that stays is the configuration read: from ``cfg_in_data[4]``,
which arrives 490 ps after the clock, through the address decode and the
read multiplexer into ``u_config.cfg_out_data[7]``. The path from
``sym_in_valid`` to the tiles' input clock gates, the plan's second class,
does not fail with ideal clocks. It is judged again behind the clock tree,
where the tiles' gates are reached through the tile's timing view.

Closure runs
------------

Each run below rebuilt both grade levels from synthesis with the grade's
flow of the commit that it names or, for runs stopped early, with the
change that it describes on top of the run before.

Run 1: release 1.0's flow at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run took the trial's flow through the clock tree, routing and the
top's timing ECO unchanged, with SLVT kept out (commit 5eb5c58, the grade's
top reading the grade tile's views). Layout repair swapped RVT to LVT where
paths failed, which is the plan's second lever.

The tile closed with no SLVT cell. The top missed only the configuration
read, through every stage:

=============== =================== ================== ===================
Stage           Tile setup, SS (ps) Top setup, SS (ps) Top failing class
=============== =================== ================== ===================
placement       +40.6               +27.6              --
clock tree      +15.0               -16.7              configuration read
detailed route  +9.7                -5.0               configuration read
top ECO, final  +9.7                -4.9               configuration read
=============== =================== ================== ===================

The worst path behind the clock tree, from the flow's report::

    cfg_in_data[5] (in)                    arrival  884.1  input external delay 490 ps
    rebuffer1681/Y (BUFx12f_ASAP7_75t_L)             922.5
    remap39087/Y (NAND3x2_ASAP7_75t_L)              1032.2
    _27411_/Y (OA331x1_ASAP7_75t_L)                 1131.2
    u_config.cfg_out_data[12]$_DFF_P_/D             1142.4  required 1125.7
                                                             slack -16.7

The capture register is clocked at 334.9 ps, 59 ps ahead of the mean
arrival of 394.1 ps from which the 490 ps budget counts, and the cells of
the path are all LVT. On the slow corner alone (``make path-classes-1200
CLASSES_STAGE=cts``) 15 ends of this class failed by up to 13.0 ps, and two
ends from ``sym_in_valid`` to the input clock gates ``g_input[2]`` by
4.5 ps. Routing repair closed the second class and brought the first to
-4.9 ps over four ends (``cfg_out_data[12]``, ``[10]``, ``[13]``, ``[15]``).
The tile's routed utilization was 64.9%, against 63.5% for release 1.0's.
The top's detailed routing did not close in this run either (4,902
violations left by the route stage and 3,107 by the ECO stage), which was
only read in run 5.

Runs 2 and 3: the stock repair with SLVT, stopped at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the failing path was LVT throughout, the next lever was SLVT. Run 2
allowed SLVT in one extra pass of the top's setup repair behind the clock
tree, restricted to flavour swaps (``-sequence vt_swap``) at the top's
setup margin of 15 ps. It swapped 1,517 cells to SLVT (3.7% of the top) for
17 failing ends, and gave +20.8 ps. Run 3 aimed the pass at zero slack and
still swapped 1,348 cells, because the repair takes in every path within
its own reserve, about 1% of the period. Both were stopped at the clock
tree: the share was far under the cap, but almost all of those cells sat
on paths that met.

Run 4: SLVT on the failing paths alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_with_slvt`` (``flow/grade1200/vt.tcl``) swaps the slowest cell
that has an SLVT twin on the worst failing path, times again, and repeats
until no path fails. It swapped 35 cells and left the top at 0.0 ps behind
the clock tree. Fill then stopped the route stage (``DPL-0050``, no filler
for the SLVT implant), because the grade's setup had limited fill to LVT
and RVT so that the SLVT share would count logic alone. The share check
already leaves fill out, so the fill list went back to every flavour in
use.

Run 5: routing that did not close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With fill in every flavour, the top reached its final stage at +6.7 ps
setup and +12.7 ps hold in the flow's own timing, with 25 SLVT cells.
Its detailed routing had not closed, however, as in run 1: 4,657
violations were left after the route stage and 2,024 after the ECO stage,
where release 1.1's top routed to none. The router gave the cause::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (9024 to 6340 in 16 passes).
    Cure: fewer wires over blocks (most over u_column2.u_bank_a.u_macro) ...
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
    up to 149% near (377.3, 54.7) um.

Of the 2,024 violations left, 1,476 were on M6 and 197 on M4, in two bands
over the SRAM rows (y = 58 to 72 um and 185 to 202 um) at the macros' edges
(x = 318, 344 to 348, 375 to 379 and 401 to 406 um around column 1's
macros at 317.5 to 350.7 um and 374.7 to 408.0 um). Each SRAM carries its
own grid of M5 and M6 straps, and the global router filled the tracks
between them with the register column's buses. Global routing reported the
same crowding for release 1.1's top, whose detailed routing closed, so the
grade's slightly higher demand (M6 at 26.6% against 25.8%) was enough to
tip it. The extraction of the unclosed layout also failed
(``RCX-0577``, 973 nets touching others), so the grade's netlists could not
be written from it.

Run 6: M5 and M6 halved over the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade top's route and ECO stages halve the global router's capacity of
M5 and M6 over each SRAM (``set_global_routing_region_adjustment``), so
that the buses go round the macros on M7 and through the spine. Detailed
routing then closed in the route stage (7,120 violations at the first pass,
0 at the end) and again in the ECO stage. The longer buses cost setup: the
route stage ended at -40.4 ps on output port paths
(``g_output[7].word[102]`` to ``sym_out_data[998]``), and the ECO stage's
LVT repair brought the top to -7.4 ps, with the configuration read (5 ends)
and a few output paths left.

Runs 7 and 8: SLVT in the top's ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 7 swapped the failing paths of the ECO stage to SLVT after its LVT
repair (113 cells, 124 SLVT cells in the top) and routed clean, at -1.2 ps
on one output path in the flow's timing. Sign-off's slack check on that
layout (``--only slack,electrical``) found the configuration read 5.7 ps
worse than the flow did:

    fail setup/func/SS: -0.005057 ns (at least 0), cfg_in_data[1] to
    u_config.cfg_out_data[0]$_DFF_P_/D; 5 of 19567 endpoints miss, by 0.01356 ns in all

Sign-off counts the 490 ps budget from a reference register that it finds
12.7 ps later than the one that the flow found with both corners loaded.
Run 8 therefore swaps to SLVT every path under 10 ps in the ECO stage
(``repair_with_slvt 10``): the 5.7 ps of that offset, the 1.2 ps that
routing the swapped cells cost, and about 3 ps to spare.

Run 9: SLVT margin for the symbol outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 8 routed clean and gave SIGNOFF PASS, at +6.0 ps in sign-off's slack
check, with 360 SLVT cells in the top. Flat timing of the block with every
tile's netlist (``make flat-timing-1200``) then failed on the symbol
outputs::

    whole design  slow  setup  -10.2  -177.4  g_output[7].word[42]$_DFF_P_/QN -> sym_out_data[938]

Flat timing counts the 355 ps output budget from the register nearest the
mean arrival of all the block's registers, most of them inside the tiles
(``u_tile1/rotator[5].lane.sine_copy[6]`` at 312.2 ps), where the top's
ECO stage counts it from one of the top's own registers, 19.5 ps later.
The same path had +9.3 ps in the ECO stage's timing. 146 symbol outputs
were under 25 ps there. Run 9 adds a second SLVT pass in the ECO stage
that swaps every path into ``sym_out_*`` under 25 ps
(``repair_with_slvt 25 [get_ports sym_out_*]``), which brought the top to
891 SLVT cells (1.96%) and flat timing to +9.7 ps setup and +9.6 ps hold.

Run 10: via cuts at the tile's pins, after the first release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run (``runs/release_1_2.rst``) rebuilt the layouts of
run 9 byte for byte and gave SIGNOFF PASS at all six levels, but the
grade top's DRC draw of seed 3 found one marker in its 270 windows::

    FAIL  drc          3 of 4 items passed, 2685 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (345.37, 56.96) in cpr_top; stock blocks have none

The point lies 0.28 um inside the north edge of ``u_tile2``. There the
top's net ``_07723_`` ends on the tile pin ``sym_out_data[109]`` with a V4
cut at (345.372, 56.940), and the tile's own V4 of that pin stands at
(345.372, 56.988): 48 nm from centre to centre, 24 nm between the two
24 nm cuts. The tile's abstract gives each pin the tile's wire that
touches it, here the M5 wire from the edge down to the tile's V4, 0.252 um
inside, and lists the tile's via cuts as obstructions only within 0.2 um of
the edge. The top's router therefore saw a pin shape with no cut under it
and put its own via on the shape's far end.

``make edge-cuts-1200`` (``scripts/edge_cuts.py``) places every via cut of
the tile within 2 um of its edge in each of the eight copies and lists the
top's cuts within 45 nm of one, from the two final DEFs. On run 9's
layouts it found 79 such cuts. The nearest were the marker's pair, a
second V4 pair 24 nm apart at ``u_tile4``'s ``sym_dly_data[76]`` (406.044,
203.580), which no draw had reached, and two V2 pairs 25 nm apart corner
to corner at ``u_tile0``'s west edge, next to tile cuts that the abstract
did list: the router's V2 spacing in the technology LEF is 18 nm, while
the deck's corner rules ask 23 to 30 nm. The next were 34 nm (V4, which
the deck allows) and 36 nm (V3). On the final layouts of releases 1.0 and
1.1 the same reading gives 36 nm (V3) and 40 nm (V2) as the nearest, and
their tops' three draws each were clean (``runs/release_1_1.rst``).

Run 10 keeps every design file and changes only the grade tile's
abstract (``flow/cpr_tile_1200/views.tcl``): the tile's via cuts are
listed as obstructions as deep as its pin shapes reach (1.2 um, against
pin shapes of up to 1.0 um), and each grows by 12 nm on every side, the
largest gap between the router's cut spacing and the deck's. Releases 1.0
and 1.1 keep the 0.2 um band and the exact cuts: rebuilt from 2b37776 with
the changed shared script, their tiles' views were byte for byte the
committed ones in ``views/`` and ``views/eco1/``, and ``make release-defs``
found their four final DEFs equal to those of release 1.1's release run. The tile's layout and
Liberty views are unchanged; its abstract lists 1,406 cuts in place of
896. The grade top's floorplan and global placement came out
byte for byte as in run 9, and routing closed as before.

================================ ================ ================
Grade top                        Run 9            Run 10
================================ ================ ================
Flow setup at the ECO stage, SS  +11.4 ps         +9.5 ps
Sign-off setup, SS               +7.3 ps          +5.6 ps
Sign-off hold, FF                +12.6 ps         +12.1 ps
Flat timing, setup and hold      +9.7 ps, +9.6 ps +3.7 ps, +9.6 ps
SLVT cells                       891 (1.96%)      899 (1.98%)
Top cuts within 45 nm of a tile  79 (nearest 24)  2 (nearest 40)
cut, ``make edge-cuts-1200``
DRC, default draw                clean            clean
DRC, draw of seed 3              1 marker (V4)    clean
================================ ================ ================

Routing near the tiles' pins cost the top 1.7 ps of setup in sign-off and
6.0 ps in flat timing, on the same symbol-output class as before
(``sym_out_data[964]`` against ``sym_out_data[975]``), and 8 more SLVT
cells. The draw of seed 3 on the rebuilt top judged a set of 270 windows
other than the first draw's (sign-off's report does not say how it draws
them), but among them the window of the first marker, (35, 5) on the die's
grid of 50 by 27 windows: the clips of both draws were placed on the grid
with the functions of ``scripts/eco_drc_windows.py``, once, outside make.
The window of the second V4 pair, (41, 21), was in neither draw, and
``make edge-cuts-1200`` now finds no cut nearer than 40 nm there. The draw
of seed 2 was not run on the rebuilt top in these runs; the release run
ran both further draws on it, clean (``runs/release_1_2.rst``).

Final layouts and sign-off
--------------------------

The first closing runs gave SIGNOFF PASS at both grade levels on the
layouts of run 9 (commit 0430616), the tile first, each with ``--record``.
The first top run failed only the levels check, because the tile's GDS had
been merged again after the tile's own run (the merge is not byte for
byte, though the DEF was), so both were run again, tile and then top (rows
42 and 43). After the first release run, the closing runs were made again
on the layouts of run 10, the tile (row 53, commit 66302f5, its layout
unchanged and its abstract the new one) and then the top (row 54, commit
6bb9cca), each with ``--record``.

================================ ================ ================ ================
Figure                           cpr_tile_1200    cpr_top_1200,    cpr_top_1200,
                                                  run 9            run 10
================================ ================ ================ ================
Setup slack, SS, functional      +16.7 ps         +7.3 ps          +5.6 ps
Hold slack, FF (both modes)      +4.8 ps          +12.6 ps         +12.1 ps
Setup slack, SS, scan shift      +7.58 ns         +0.82 ns         +0.81 ns
Static IR drop                   0.36% (of 1.0%)  1.67% (of 2.0%)  1.66% (of 2.0%)
Power, TT, sustained workload    20.58 mW         288.1 mW         288.2 mW
Leakage, TT                      11.6 uW          1.07 mW          1.07 mW
Port register skew               5.9 ps           17.7 ps          18.0 ps
Clock skew                       12.4 ps          42.9 ps          43.9 ps
SLVT cells                       0                891 (1.96%)      899 (1.98%)
Coverage, lines and branches     100%, 100%       100%, 100%       100%, 100%
Mutants at release, all, control 29/30, 16/20     29/30, 17/20     29/30, 17/20
DRC (default draw), LVS          clean            clean            clean
Further DRC draws                seeds 2, 3 clean seed 2 clean,    seed 3 clean
                                                  seed 3 1 marker
Flat timing (make flat-timing)   --               +9.7 ps, +9.6 ps +3.7 ps, +9.6 ps
================================ ================ ================ ================

Against release 1.1's layouts at TT, the tile draws 8.3% more power
(19.01 to 20.58 mW) and the block 9.6% more (263.0 to 288.2 mW, run 10):
6.7% is the clock rate, the rest the larger netlists and the faster
flavours. The tile's leakage rose 20% (9.7 to 11.6 uW), and the top's own
1.8% (1.049 to 1.068 mW), since 899 of its cells are SLVT. The drop stays
within both shares, the top's at 1.66% of 2.0% with the SRAMs at 3.2 mW.

Flavours and utilization at each stage of the final run (run 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ======================= ============ ========================
Stage             Tile SLVT share         Tile util.   Top SLVT share
================= ======================= ============ ========================
global placement  0 of 23,571 (0%)        61.5%        0 of 38,947 (0%)
placement         0 of 24,540 (0%)        63.3%        0 of 39,408 (0%)
clock tree        0 of 25,301 (0%)        64.7%        35 of 40,954 (0.09%)
route             0 of 25,470 (0%)        64.9%        11 of 45,366 (0.02%)
top ECO           --                      --           899 of 45,451 (1.98%)
final             0 of 25,470 (0%)        64.9%        899 of 45,451 (1.98%)
================= ======================= ============ ========================

The share counts logic cells as ``scripts/check_slvt.py`` does (fill,
decap and taps left out). The trial's share was 0% at both placements, and
its utilization 61.5% and 63.3%. Run 9's top ended with 891 of 45,448
(1.96%); its earlier stages had the counts above.

Burn-down by class
~~~~~~~~~~~~~~~~~~

================================ ================= ===================== =============================
Class                            Trial (placement) Run 1 (final)         Closed by
================================ ================= ===================== =============================
tile stage 32, products and sums -3.2 ps (gplace)  met                   placement repair, RVT to LVT
top configuration read           -1.9 ps, 1 end    -4.9 ps, 4 ends       SLVT, runs 4 and 8
top ``sym_in_valid`` to gates    met               met (-4.5 ps at tree) routing repair
top symbol outputs               met               met                   SLVT margin, run 9 (flat)
top routing over the SRAMs       --                3,107 violations      M5 and M6 halved, run 6
top cuts at the tiles' pins      --                not seen              tile cuts listed deeper, run 10
================================ ================= ===================== =============================

The grade's RTL
---------------

No run called for a change to the RTL: the tile closed with synthesis and
flavours alone, and the top's two path classes closed with SLVT where they
stand, so neither the stage balancing nor the top's structural changes of
the plan were made, and ``grade1200/`` holds no patch. The grade's sources
are release 1.1's. ``make grade-config-case`` commits each configuration
field in mid-traffic, in gaps and in pairs four edges apart (11 commits in
259 edges), runs release 1.1's testbench on it with both RTLs (BENCH PASS
on both), and compares every output of the two on every edge (all alike).
It was seen to fail on a copy of the grade's sources with the offset held
one extra stage, at the first word after each OFFSET commit. Of the
existing cases, ``empty``, ``mixed``, ``windows`` and ``config`` commit
OFFSET and WINDOW in traffic where a one-word shift would change the
output, but no existing commit of THR_INNER or THR_OUTER alone changes
the output if it lands one word early or late, and none commits in a
one-cycle gap, so the new case is needed to judge threshold copies.

Not run
-------

* The release run is recorded apart, in ``runs/release_1_2.rst``, with
  the two further DRC draws at each grade level. This record's closing
  runs judged sign-off's default draw only.
* The stock repair with SLVT was stopped at the clock tree in runs 2 and
  3 and never routed.
* No run of the grade used stage balancing or the top's structural levers.

Pictures
--------

``make pictures-1200`` draws the grade's final layouts
(``runs/cpr_tile_1200_layout.png`` and ``runs/cpr_top_1200_layout.png``).

.. image:: cpr_top_1200_layout.png
   :width: 480
   :alt: Layout of cpr_top_1200

.. image:: cpr_tile_1200_layout.png
   :width: 480
   :alt: Layout of cpr_tile_1200
