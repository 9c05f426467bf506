Stage band on routed port paths
===============================

Cause
-----

The stage table timed the routed tile alone. A stage whose worst path
started at a tile input or ended at a tile output counted that port's
budget as the part outside the tile: edge 3 (``sym_in``, 400 ps, 375 ps in
the grade), edges 9 and 20 (the links, 445 ps, 415 ps) and edge 30
(``phase_in``, 580 ps, 540 ps). A budget is the share of the cycle left to
the far end, not a delay that routed timing measured, so these four
figures moved with the constraints. The phase budget was 520 ps until
commit dd304b2. With it, the routed table of commit 6318fcb missed the
band, 187.0 ps against 177.8 ps, with the phase input the shortest stage
at 620.0 ps, and dd304b2 raised the budget to 580 ps, which put that
stage at 670.4 ps and the spread at 141.8 ps. No run timed the routed
delay of a port stage, because flat timing reports only the worst slack
of each group.

The change
----------

``make stage-table`` now runs in two parts, and no port budget enters
either:

* ``scripts/stage_table.tcl`` times the routed tile alone with sign-off's
  slow-corner parasitics, as before, but keeps only the paths that start
  at a register of the tile.
* ``scripts/stage_ports.tcl`` loads the flat top of ``make flat-timing``
  (the routed netlists and parasitics of the top and of all eight tile
  copies) at the slow corner and times every path through a data port of
  a tile, by port group, from the launching register in the top or in the
  neighboring tile to the capturing register in the tile. It fails on a
  tile port in no group, on a path through a tile input that starts at a
  port of the top or ends outside the tile, and on a group that reaches
  no register in some tile. Paths that leave a tile for a register of the
  top (edges 28 and 34, and tile 7's links to the spine's link register)
  are reported beside the table and stay outside the band.
* ``scripts/stage_table.py`` takes the worse of the two worst paths of
  each stage by slack and computes the spread from those delays. A miss of
  the band fails the target unless ``signoff/pending`` lists it under the
  target's name with the same spread and the same shortest stage; the
  target then reports the check as open. A listed row fails once the band
  is met.

The part of a port path outside the tile runs from the launching clock
pin to the first cell pin in the capturing tile, so the wire across the
edge and, for a link, the sending tile's output logic count as outside.

Figures before and after
------------------------

Before: the committed tables of commit 5bc2bc0, with the port budgets
included. After: ``make stage-table``, ``make stage-table-eco1`` and
``make stage-table-1200`` at commit 688549d on the layouts that ``make``
rebuilt there, and again in the sign-off run below, with the same
figures. The DEFs of all six levels equal, byte for byte, those that
``make`` built before the change from commit 5bc2bc0, whose layout
scripts are release 1.2's (``make release-defs`` passed for releases 1.0
and 1.1). Delays in ps.

============================= ========== ========== ========== ========== ========== ==========
Stage                         1.0 before 1.0 after  1.1 before 1.1 after  1.2 before 1.2 after
============================= ========== ========== ========== ========== ========== ==========
3, input registers            788.0      696.5      788.0      696.6      708.9      681.9
9, coarse neighbor capture    726.6      606.7      726.7      606.7      635.1      602.3
15, coarse arctangent, last   807.5      807.5      807.5      807.5      751.3      751.3
20, fine neighbor capture     698.1      624.5      698.1      624.9      661.8      615.5
27, estimate output           665.8      665.8      665.8      665.8      673.6      673.6
30, phase input register      670.4      517.4      678.5      517.8      639.9      480.6
31, sine and cosine           677.6      677.6      677.7      677.7      644.0      644.0
Spread                        141.8      290.1      141.8      289.7      116.2      270.7
Band                          177.8      177.8      177.8      177.8      166.6      166.6
Shortest stage                27         30         27         30         9          30
============================= ========== ========== ========== ========== ========== ==========

Every other stage is timed from registers of the tile and keeps its
figure. In all three releases the phase input sets the spread. Its worst
path runs from tile 7's phase register in the top's unwrap
(``u_unwrap.g_phase[7].phase[9]``) to the phase register of tile 7, and
spends 420.7 ps (release 1.0), 421.2 ps (1.1) and 379.2 ps (1.2) before
the tile's first cell. The tile's own part is its input buffering,
96.7 ps in release 1.0. In releases 1.0 and 1.1 the links at edges 9 and 20 also fall
under the floor of 629.7 ps. Each release misses the band, and
``signoff/pending`` lists the three misses under ``stage-table``,
``stage-table-eco1`` and ``stage-table-1200``.

The parts outside the tile of the worst paths also show how much of each
budget the routed top takes. In release 1.0 they are 321.0 ps for
``sym_in`` (budget 400 ps), 523.7 ps for ``cfg`` (400), 419.1 ps for
``rst_n`` (400), 349.3 ps for ``sym_dly`` (400), 420.7 ps for ``phase_in``
(580) and 444.3 to 497.5 ps for the four link input groups (445). The
configuration and reset paths and three of the four link groups take more
than the budget that the tile was closed against, and flat timing meets
them because the tile's own part is short (89.5 ps for ``cfg``). The budgets keep their values, since the released
layouts were closed against them, and flat timing judges each of these
paths whole.

Budget probe
------------

The phase budget was set to 520 ps in a copy of
``constraints/cpr_tile.func.sdc`` and both methods ran on release 1.0's
layout with it (``STAGE_SDC`` pointing at the copy):

================================== ============ ============
Method                             580 ps       520 ps
================================== ============ ============
Before (scripts of commit 5bc2bc0) 670.4, PASS  610.4, FAIL
After (commit 688549d)              517.4, OPEN  517.4, OPEN
================================== ============ ============

Before the change, edge 30 moved with the budget, by 60.0 ps, and the
verdict turned on it (spread 141.8 ps, then 197.2 ps). After it, edge 30
and the spread stay the same.

Checks of the scripts
---------------------

Each new check was seen to fail once on a bad input, at commit 688549d:

================================================ ===========================================================
Bad input                                        Message
================================================ ===========================================================
Both clocks at 700 ps                            ``FAIL spread 290.1 ps ... band 140.0 ps; 29 failing``
Stage map without its ``est_out_data`` row       ``FAIL: 8 registers in no stage``
Tile SPEF without three loaded nets              ``FAIL: 3 loaded nets have no parasitics``
Port groups without ``rst_n``                    ``FAIL: tile port rst_n (input) is in 0 groups``
Flat tile SPEF without three loaded nets         ``FAIL: 24 loaded nets have no parasitics``
Pending row with a spread of 280.1 ps            ``FAIL, the row stage-table ... does not give this table's spread``
Pending row kept with the band widened to 50%    ``FAIL, the band is met, so the row stage-table must leave``
Ports table without its last line                ``FAIL, ... holds no finished table``
No flat netlists                                 ``FAIL, no table at ...``
================================================ ===========================================================

The budget probe above is the tenth input: with the phase budget at
520 ps, both tables that the scripts wrote were equal to those of the
normal run, apart from the name of the constraints file.

Sign-off run
------------

``make signoff SIGNOFF_FLAGS="-j 8"`` ran once in a fresh clone of commit
56196cf, with an empty build folder and the project's lock beside it,
from 02:44 to 04:21 UTC (1 hour 37 minutes), and ended ``42 passed, 0
failed`` (rows 65 to 73 of ``runs/runs.rst``). Every level passed its lock
and record checks, ``runs/signoff.csv`` was unchanged, and the three stage
tables reported the listed misses as open::

    SIGNOFF PASS cpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS cpr_tile_eco1: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS cpr_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cpr_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    stage-table: OPEN spread 290.1 ps from stage 15 (807.5 ps) to stage 30 (517.4 ps), band 177.8 ps; 0 failing
    stage-table: OPEN spread 289.7 ps from stage 15 (807.5 ps) to stage 30 (517.8 ps), band 177.8 ps; 0 failing
    stage-table: OPEN spread 270.7 ps from stage 15 (751.3 ps) to stage 30 (480.6 ps), band 166.6 ps; 0 failing

The stage tables and cloning records in ``runs/`` are those that this run
wrote, whose figures equal those of 688549d, with the hand-written notes
of the stage tables completed afterwards.

What was not run
----------------

The stage tables judge setup at the slow corner only. Hold, the fast
corner and the shift mode are not part of them. The parts outside the
tile are read off each group's worst path by slack, not off the path with
the longest outside part. No layout was made for this change: the
released layouts stand, and so does the band miss in each of them. The
release bars and the further DRC draws of ``make release`` were not run
again.
