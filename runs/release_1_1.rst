Release 1.1
===========

Release 1.1 is commit 44d77cc: ECO 1 on release 1.0 (``runs/eco1.rst``),
signed off as the levels ``cpr_tile_eco1`` and ``cpr_top_eco1``, with the
record of their closing runs (rows 29 and 30 of ``runs/runs.rst``,
committed in 130cd29) and of release 1.0's in ``runs/signoff.csv``.
Release 1.0's RTL, bench, bench data and layout scripts are unchanged in
it, so the same commit rebuilds release 1.0 too and runs its sign-off. The
commits after it add records, documents and the report of DRC windows
below (``scripts/eco_drc_windows.py``, ``make eco1-drc-windows`` and
``make eco1-drc-extra`` in ``eco1.mk``), and change no design file,
configuration or layout script; ``signoff/pending`` loses its row for
release 1.1. ``git diff --stat 44d77cc 7cac602`` (the
commit that named the release)::

     README.rst                 | 172 ++++++++++++++------------
     doc/integration.rst        |  37 +++++-
     eco1.mk                    |  25 ++++
     runs/clone_record.rst      |   6 +-
     runs/clone_record_eco1.rst |   6 +-
     runs/eco1.rst              |  20 +--
     runs/eco1_drc_windows.rst  |  47 +++++++
     runs/release_1_1.rst       | 237 +++++++++++++++++++++++++++++++++++
     runs/runs.rst              |  15 +++
     runs/stage_table.rst       |   6 +-
     runs/stage_table_eco1.rst  |   6 +-
     scripts/eco_drc_windows.py | 301 +++++++++++++++++++++++++++++++++++++++++++++
     signoff/pending            |   1 -
     13 files changed, 775 insertions(+), 104 deletions(-)

The release run
---------------

``make release`` (``scripts/release_steps.sh``) ran once in a fresh clone
of 44d77cc, with ``build`` a link to an empty folder and the project's
lock beside the clone, so that sign-off's lock check ran at every level.
It ran for 3 hours 51 minutes, one part after another:

1. ``make signoff SIGNOFF_FLAGS="-j 8"``, without ``--record``: both
   layouts of release 1.0, then ECO 1's sources, layouts and syntheses,
   sign-off of the two tiles side by side and then of the two tops one
   after the other, each comparing its figures with the committed
   record, and every project check of both releases (27 steps).
2. Side by side: ``signoff run --release`` on ``cpr_tile_eco1``
   (``-j 4``, ``--out build/release/cpr_tile_eco1``) and on
   ``cpr_top_eco1`` (``-j 8``, ``--out build/release/cpr_top_eco1``),
   and the ECO tile's DRC draws of seeds 2 and 3 (``--only drc --seed N
   -j 4``, each with its own ``--out``).
3. The ECO top's DRC draws of seeds 2 and 3, side by side (``-j 8``).
4. A check that ``runs/signoff.csv`` is still the committed file.

Every layout that it built was byte for byte the one of the closing runs
(the four ``final.def`` files had the same checksums as those of rows 23,
24, 29 and 30). The script ended with ``6 passed, 0 failed``, and
``runs/signoff.csv`` was still the committed file.

Verdicts
--------

``make signoff`` passed all 27 of its steps (rows 33 to 36 of
``runs/runs.rst``). Each sign-off compared its figures with the committed
record, and the lock check passed at each level::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpr_tile_eco1: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    27 passed, 0 failed

The release bars on both ECO levels (rows 37 and 38)::

    release, cpr_tile_eco1:
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       2 of 2 items passed, 118 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_eco1: 30 passed; not applicable: macros, antenna, levels, faults

    release, cpr_top_eco1:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 2491 s
    PASS  drc          3 of 3 items passed, 3166 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The checks that stayed not applicable printed these reasons: antenna, the
kit has no antenna rules; macros (tile), the layout holds no macro;
levels (tile), no macro is a hardened block with a GDS and no netlist;
faults, no fault is listed for the run; rebuilt (top), no rebuilt view is
listed; frozen (release 1.0's levels), the configuration freezes
nothing. The top's levels check read the ECO tile's verdict from the
``make signoff`` run of the same clone.

Figures
-------

The release bars' runs gave these figures, against the closing runs'
(rows 29 and 30), which sign-off's record check compared within its 2%:

================================ ============ ============ ============ ============
Figure                           Tile, close  Tile, rel.   Top, close   Top, rel.
================================ ============ ============ ============ ============
Setup slack, SS, functional      +18.2 ps     +18.2 ps     +34.5 ps     +34.5 ps
Hold slack, FF, functional       +7.1 ps      +7.1 ps      +10.1 ps     +10.1 ps
Hold slack, FF, shift            +1.6 ps      +1.6 ps      +10.1 ps     +10.1 ps
Static IR drop                   0.34%        0.34%        1.64%        1.64%
Power, TT, sustained workload    19.01 mW     19.01 mW     263.04 mW    263.04 mW
Cell area                        3,531.8 um2  3,531.8 um2  6,023.4 um2  6,023.4 um2
Cells added, moved, removed      31, 0, 0     31, 0, 0     56, 0, 0     56, 0, 0
Nets rerouted                    74           74           144          144
Router violations                0            0            0            0
Coverage, lines and branches     100%, 100%   100%, 100%   100%, 100%   100%, 100%
Mutants, all and control         30/30, 20/20 29/30, 16/20 29/30, 17/20 29/30, 17/20
================================ ============ ============ ============ ============

At the release, mutants count the design's own bench alone: the ECO
tile's figure falls from 30/30 and 20/20 to 29/30 and 16/20 (survivors
20, 92, 95, 99 and 114, which the tile port bench catches), above the
release bars of 85% and 70%. The ECO top's survivors are 20, 90, 98 and
107, as in release 1.0, and twelve mutants that change only a RAM's idle
pins, unused reads, order of words or scan mode were set aside by
sign-off's rule and redrawn. The release 1.0 levels' figures in the same
``make signoff`` repeated release 1.0's (+18.3 and +34.4 ps setup, +2.4
and +12.5 ps hold, 0.34% and 1.64%, 18.98 and 262.99 mW).

DRC draws
---------

Sign-off's deck runs on a draw of the die's windows: 36 of the tile's 66
and 270 of the top's 1,350. The release run judged three draws of each
ECO level, and four more draws of the ECO tile (seeds 4 to 7) ran in the
same clone beside the tops' sign-off, with the commands that
``make eco1-drc-extra ECO1_TILE_EXTRA_SEEDS="4 5 6 7"`` runs:

============= ============ ============== ============== ===============================
Level         Draw         Windows judged Judged markers Markers in stock-block rules
============= ============ ============== ============== ===============================
cpr_tile_eco1 default seed 36 of 66       0              12,891 in 11 rules
cpr_tile_eco1 seed 2       36 of 66       0              12,436 in 11 rules
cpr_tile_eco1 seed 3       36 of 66       0              12,343 in 11 rules
cpr_tile_eco1 seed 4       36 of 66       0              12,541 in 11 rules
cpr_tile_eco1 seed 5       36 of 66       0              11,972 in 10 rules
cpr_tile_eco1 seed 6       36 of 66       0              11,962 in 11 rules
cpr_tile_eco1 seed 7       36 of 66       0              12,433 in 10 rules
cpr_top_eco1  default seed 270 of 1,350   0              414,417 in 14 rules
cpr_top_eco1  seed 2       270 of 1,350   0              427,656 in 14 rules
cpr_top_eco1  seed 3       270 of 1,350   0              408,860 in 14 rules
============= ============ ============== ============== ===============================

Each draw passed (``PASS  drc  3 of 3 items passed``). The default draw
is the one of the ``make signoff`` run, the release run and the closing
runs. The top's draws took 3,166 s (within the release run), 2,344 s and
2,280 s. At the top the SRAMs are black boxes, judged as their
LEF pins, and the markers in rules that stock blocks break too are
counted, not judged.

Does a draw cover the ECO's changed area?
-----------------------------------------

Sign-off's report gives the number of windows drawn, not which.
``make eco1-drc-windows`` (``scripts/eco_drc_windows.py``) places each
window clip that the DRC runs left in their output folders on the die's
grid of windows, by the centre of the clip's via shapes, and compares the
windows with the ECO's changed area: the origin of each cell that the
ECO's final DEF adds to release 1.0's, and every routing point of each
net whose DEF text changed. Its output is ``runs/eco1_drc_windows.rst``.
The script stops with an error on a pair of equal DEFs, on a folder
without clips, and on clips that do not fit the grid; each of the three
was seen once.

The report (``runs/eco1_drc_windows.rst``, from the release run's draws
and the tile's four further ones) finds:

* ``cpr_tile_eco1``: the seven draws judged all 66 windows of the die,
  so the whole die and every window of the ECO's changed area (the 6
  windows of its 31 logic and 45 fill cells and the 21 windows of its 74
  changed nets) with no judged marker. The release run's three draws
  alone judged 57 windows, 5 of the 6 cell windows and 19 of the 21 net
  windows; windows (5, 4) and (6, 4) came with the further draws.
* ``cpr_top_eco1``: the three draws judged 505 distinct windows of 1,350,
  and of the changed area 20 of the 44 windows of its 56 logic and 421
  fill cells, 148 of the 224 windows of its 144 changed nets, and 21 of
  the 152 windows where the tile's edit stands in its eight copies. So
  the draws cannot be shown to cover the top's changed area. Most of the
  cell windows left out lie in the spine's center channel (rows 11, 13
  and 15 of the grid), which the default draw reached less often (4 to 8
  windows a row) than the rows next to the tiles (up to 41). The tile's
  edit is covered whole by the ECO tile's own draws above.

The router's own count of violations after the last detailed route of
each ECO stage was 0, over the whole die (``router_violations`` 0 in both
release runs), and so 0 in the changed area.

Project checks
--------------

The release run's ``make signoff`` ran every project check of both
releases on the layouts that it had just built, and each passed. On the
ECO layouts of release 1.1: scan shift through the ECO tile's 4 chains
(873, 872, 882 and 873 flip-flops) and the ECO top's 8 (4,374 to 4,385
flip-flops each), the four-state reset test of the ECO's RTL and both ECO
netlists, the macro enable test in all 12 ECO cases on the RTL and on the
routed netlists (1,616 macro edges in the wrap case, no breach), flat
timing in both modes at both corners (+15.8 ps setup at SS, +6.3 ps hold
at FF), the stage table (spread 141.8 ps against a band of 177.8 ps,
``runs/stage_table_eco1.rst``), the cloning record (no clone,
``runs/clone_record_eco1.rst``), and the utilization (63.7%), SLVT,
floorplan, scan chain and channel checks. On release 1.0's layouts the
same checks gave release 1.0's figures (flat timing +17.7 ps and +8.3 ps,
stage table spread 141.8 ps). The run rewrote the stage tables and
cloning records with its own commit and dates and the same figures; those
files are committed from it.

Views
-----

``make handoff`` wrote the views of release 1.0 into ``build/handoff/``
and, through ``make handoff-eco1``, those of release 1.1 into
``build/handoff_eco1/``, under the same file names: the ECO tile's LEF,
GDS, netlist, its Liberty at SS, TT and FF, the ECO top's GDS and netlist,
the SPEF of each level under the names of SS, TT and FF (one extraction),
and the SDC of each level and mode. ``views/eco1/`` commits the ECO
tile's LEF and SS and FF Liberty, and the rebuilt check of both the
sign-off and the release run of ``cpr_tile_eco1`` found them equal to the
ones built. The integration notes list the views of each release.

What was not run
----------------

* No DRC draw covers the whole die of either top, and the ECO top's draws
  cover only part of its changed area (above). The ECO tile's seven
  draws cover its whole die; four of them ran outside ``make release``.
* The GDS of the top holds the SRAMs as empty cells, since the kit has
  no layout of ``fakeram7_64x256``, so DRC and LVS see only their pins.
* The ECO top lists no fault of the macro enable rule; the rule and the
  delay buffer are unchanged, and ``make sram-enables-eco1`` and
  ``make sram-enables-netlist-eco1`` passed in every ECO case.
* The mutants were drawn with sign-off's default seed only.
* The release bars were run on the ECO levels only. Release 1.0's levels
  gave SIGNOFF PASS again in the same ``make signoff``, without the bars,
  which they passed at release 1.0 (``runs/release_1_0.rst``).
* Every timing and power figure that touches the SRAMs rests on their
  typical-only view and is an estimate.
