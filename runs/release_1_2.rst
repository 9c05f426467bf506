Release 1.2
===========

Release 1.2 is commit d9aa82f: the 1,200 MHz grade of release 1.1's
function (``runs/grade_1200.rst``), signed off as the levels
``cpr_tile_1200`` and ``cpr_top_1200``, with the record of their closing
runs (rows 53 and 54 of ``runs/runs.rst``, committed in c7f5ad7) and of
the four levels of releases 1.0 and 1.1 in ``runs/signoff.csv``. Releases
1.0's and 1.1's design files, bench and layout scripts are unchanged in
it, so the same commit rebuilds both earlier releases too and runs their
sign-off.
The commits between the record and the release add documents only.
``git diff --stat c7f5ad7 d9aa82f``::

     README.rst            | 70 +++++++++++++++++++++++++++++++++------------------
     doc/design_review.rst | 28 +++++++++++++++++++++
     doc/integration.rst   | 29 +++++++++++++--------
     doc/specification.rst |  9 ++++---
     runs/grade_1200.rst   |  5 +++-
     5 files changed, 103 insertions(+), 38 deletions(-)

A first release run, on commit 3f2f194, failed one DRC draw of the grade
top; its record follows the release run below.

The release run
---------------

``make release`` (``scripts/release_steps.sh``) ran once in a fresh clone
of d9aa82f, with ``build`` a link to an empty folder and the project's
lock beside the clone, so that sign-off's lock check ran at every level.
``make signoff SIGNOFF_FLAGS="-j 8"`` ran without ``--record``, one part
after another, and the grade's release steps ran beside it as soon as
what each reads was built, as in the first release run below. The
machine's memory in use peaked at 31.5 GiB (32,289 MiB, ``free``, read
once a minute) at 0:41, with the release 1.0 top's and the grade tile's
sign-off and the grade tile's two draws side by side. The parts, with
their end from the step logs, from a start at 15:42 UTC:

============================================== =========== ===========
Part                                           Start       End
============================================== =========== ===========
Release 1.0's layouts beside the grade's       0:00        0:13
ECO 1's layouts, release DEFs                  0:13        0:15
Sign-off, release 1.0 and ECO 1 tiles          0:15        0:36
Sign-off, release 1.0 top and grade tile       0:36        1:28
Sign-off, ECO 1 top                            1:28        2:18
Sign-off, grade top                            2:18        3:11
Project checks and views of all three          3:11        3:21
Grade tile's DRC draws, seeds 2 and 3          0:14        1:03
Grade top's DRC draw, seed 2                   1:03        1:57
Grade top's DRC draw, seed 3                   1:57        2:45
Grade tile's release bar                       1:28        2:09
Grade top's release bar                        3:11        4:07
============================================== =========== ===========

The run took 4 hours 8 minutes. ``make signoff`` took 3 hours 21
minutes, bounded by the three tops' sign-off runs, which run one after
another for memory, and the grade top's release bar took 46 minutes
after it, so the whole run stays within five hours. The script ended with
``7 passed, 0 failed``, and ``runs/signoff.csv`` was still the committed
file.

Verdicts
--------

``make signoff`` passed all 42 of its steps (rows 55 to 60 of
``runs/runs.rst``). Every layout that it built was byte for byte the one
of the closing runs: ``make release-defs`` found the four ``final.def``
files of releases 1.0 and 1.1 equal to those of release 1.1's release
run, and both grade DEFs had the checksums of those of rows 53 and 54.
Each sign-off compared its figures with the committed record, and the
lock check passed at each level::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_eco1: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    42 passed, 0 failed

Every figure repeated its record: setup +18.3, +18.2, +34.4, +16.7, +34.5
and +5.6 ps at SS; hold +2.4, +1.6, +12.5, +4.8, +10.1 and +12.1 ps at
FF; static drop 0.34%, 0.34%, 1.64%, 0.36%, 1.64% and 1.66%; power 18.98,
19.01, 262.99, 20.58, 263.04 and 288.18 mW (in the order of the verdicts
above). The project's checks of all three designs passed, among them on
the grade: scan shift, the four-state reset test, the macro enable test on
the RTL and the netlists, flat timing, the stage table (spread 116.2 ps),
the cloning record (no clone), the configuration case and the floorplan,
channel, utilization, SLVT and pin checks. The stage tables and cloning
records that it rewrote differ from the committed ones only in the run's
commit and dates, and are committed from it.

The release bars on both grade levels (rows 61 and 62)::

    release, cpr_tile_1200 (--out build/release/cpr_tile_1200, -j 4):
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    release, cpr_top_1200 (--out build/release/cpr_top_1200, -j 8):
    PASS  mutants      2 of 2 items passed, 2877 s
    PASS  drc          3 of 3 items passed, 3357 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt

and the further DRC draws, each with ``--only drc --seed N`` and its own
``--out`` (rows 63 and 64)::

    drc, cpr_tile_1200, seed 2:  PASS  drc  3 of 3 items passed, 2980 s
    drc, cpr_tile_1200, seed 3:  PASS  drc  3 of 3 items passed, 2976 s
    drc, cpr_top_1200, seed 2:   PASS  drc  3 of 3 items passed, 3240 s
    drc, cpr_top_1200, seed 3:   PASS  drc  3 of 3 items passed, 2834 s

At the release the grade's mutants count the design's own bench alone:
29/30 and 16/20 in the tile (survivors 20, 92, 95, 99 and 114, as in the
first release run) and 29/30 and 17/20 in the top (survivors 20, 90, 98
and 107, as in releases 1.0 and 1.1), above the release bars of 85% and
70%.

============= ============ ============== ============== ===============================
Level         Draw         Windows judged Judged markers Markers in stock-block rules
============= ============ ============== ============== ===============================
cpr_tile_1200 default seed 36 of 66       0              13,015 in 10 rules
cpr_tile_1200 seed 2       36 of 66       0              12,373 in 11 rules
cpr_tile_1200 seed 3       36 of 66       0              12,324 in 11 rules
cpr_top_1200  default seed 270 of 1,350   0              428,814 in 14 rules
cpr_top_1200  seed 2       270 of 1,350   0              439,842 in 15 rules
cpr_top_1200  seed 3       270 of 1,350   0              426,511 in 14 rules
============= ============ ============== ============== ===============================

The grade tile's layout is that of the first release run, and its draws
repeat that run's counts. Together the three draws of the grade top judged
515 of its 1,350 windows and those of the grade tile 57 of its 66, as
counted by placing each draw's clips on the die's grid with the functions
of ``scripts/eco_drc_windows.py``, once, outside make. The top's draw of
seed 3 held the window of the first run's V4 marker, (35, 5), and found
it clean. The window of the second V4 pair, (41, 21), was in none of the
three draws; ``make edge-cuts-1200`` finds no cut nearer than 40 nm to a
tile cut anywhere on the released top.

First release run, commit 3f2f194
---------------------------------

Commit 3f2f194 holds the record of the grade's first closing runs (rows
42 and 43 of ``runs/runs.rst``, committed in 6b6bb7a) and of the four
levels of releases 1.0 and 1.1 in ``runs/signoff.csv``. The commits
between the record and 3f2f194 add documents and change one script,
``scripts/release_steps.sh``, which runs the grade's release steps beside
``make signoff``; none changes a design file, constraint, configuration
or layout script.

``make release`` (``scripts/release_steps.sh``) ran once in a fresh clone
of 3f2f194, with ``build`` a link to an empty folder and the project's
lock beside the clone, so that sign-off's lock check ran at every level.
``make signoff`` ran as before, one part after another. The grade's
release steps ran beside it as soon as what each reads was built: the DRC
draws once the grade's layouts were built and the tile's release bar once
the tile's sign-off had passed, both at the lowest priority so that they
took only the cores that ``make signoff`` left idle, and the top's release
bar once the grade top's sign-off had passed, after the last top sign-off
of ``make signoff``, so that no two tops' sign-off runs overlapped. The
machine's memory in use peaked at 32.7 GiB of 48 before other runs of the
fix below started beside it at 2:42 (``free``, read once a minute). The
parts, with their end from the step logs, from a start at 10:10 UTC:

============================================== =========== ===========
Part                                           Start       End
============================================== =========== ===========
Release 1.0's layouts beside the grade's       0:00        0:12
ECO 1's layouts, release DEFs                  0:12        0:13
Sign-off, release 1.0 and ECO 1 tiles          0:13        0:31
Sign-off, release 1.0 top and grade tile       0:31        1:23
Sign-off, ECO 1 top                            1:23        2:14
Sign-off, grade top                            2:14        3:11
Project checks and views of all three          3:11        3:23
Grade tile's DRC draws, seeds 2 and 3          0:12        0:54
Grade top's DRC draw, seed 2                   0:54        1:52
Grade top's DRC draw, seed 3                   1:52        2:37
Grade tile's release bar                       1:23        2:02
Grade top's release bar (stopped)              3:11        3:58
============================================== =========== ===========

``make signoff`` took 3 hours 23 minutes and passed all 42 of its steps.
Every layout that it built was byte for byte the one of the closing runs
(``make release-defs`` found the four ``final.def`` files of releases 1.0
and 1.1 equal to those of release 1.1's release run), and each sign-off
compared its figures with the committed record, with the lock check
passing at each level::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_eco1: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    42 passed, 0 failed

Every figure repeated its record: setup +18.3, +18.2, +34.4, +34.5, +16.7
and +7.3 ps at SS; hold +2.4, +1.6, +12.5, +10.1, +4.8 and +12.6 ps at FF;
static drop 0.34%, 0.34%, 1.64%, 1.64%, 0.36% and 1.67%; power 18.98,
19.01, 262.99, 263.04, 20.58 and 288.09 mW (in the order of the verdicts
above). The project's checks of all three designs passed, among them on
the grade: scan shift, the four-state reset test, the macro enable test on
the RTL and the netlists, flat timing (+9.7 ps setup, +9.6 ps hold), the
stage table (spread 116.2 ps), the cloning record (no clone), the
configuration case and the floorplan, channel, utilization, SLVT and pin
checks. The stage tables and cloning records that it rewrote differ from
the committed ones only in the run's commit and dates, and are committed
from it.

The release steps of the grade (rows 50 and 51 and the draws)::

    release, cpr_tile_1200 (seed of sign-off's default draw):
    SIGNOFF PASS cpr_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    release, cpr_top_1200: stopped in its DRC and mutants checks, after 25 checks had passed
    drc, cpr_tile_1200, seed 2:  PASS  drc  3 of 3 items passed, 2520 s
    drc, cpr_tile_1200, seed 3:  PASS  drc  3 of 3 items passed, 2508 s
    drc, cpr_top_1200, seed 2:   PASS  drc  3 of 3 items passed, 3299 s
    drc, cpr_top_1200, seed 3:   FAIL  drc  3 of 4 items passed, 2685 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (345.37, 56.96) in cpr_top; stock blocks have none

At the release the grade tile's mutants count the design's own bench
alone: 29/30 and 16/20 (survivors 20, 92, 95, 99 and 114, as in the ECO
tile), above the release bars of 85% and 70%.

============= ============ ============== ============== ===============================
Level         Draw         Windows judged Judged markers Markers in stock-block rules
============= ============ ============== ============== ===============================
cpr_tile_1200 default seed 36 of 66       0              13,015 in 10 rules
cpr_tile_1200 seed 2       36 of 66       0              12,373 in 11 rules
cpr_tile_1200 seed 3       36 of 66       0              12,324 in 11 rules
cpr_top_1200  default seed 270 of 1,350   0              428,037 in 14 rules
cpr_top_1200  seed 2       270 of 1,350   0              438,854 in 15 rules
cpr_top_1200  seed 3       270 of 1,350   1 (V4 spacing) 426,063 in 14 rules
============= ============ ============== ============== ===============================

The grade top's release bar ran from 3:11, from 3:24 beside the closing
run of the rebuilt top (run 10 of ``runs/grade_1200.rst``) and its DRC
draw, and was stopped at 3:58 to give that closing run the cores, since
the draw of seed 3 had already failed on this top. It had passed 25
checks (among them lock, design, bench, coverage, gatesim, equiv, rtl,
crossings, slack, electrical, power, ir, lvs and routing) and gave no
verdict. The script then ended after 3 hours 59 minutes with ``5 passed,
2 failed`` (the top's release bar and its draw of seed 3), and 3f2f194 is
not the release. The cause and the fix are run 10 of
``runs/grade_1200.rst``: the top's router put a V4 cut 24 nm from the
tile's own V4 at the inner end of a pin, 0.25 um inside the tile's edge,
where the tile's abstract listed no cut. The same reading of the DEFs
(``make edge-cuts-1200``) found one more such V4 pair and two V2 pairs
25 nm apart corner to corner, which no draw had reached. The layouts of
releases 1.0 and 1.1 have no such pair (nearest 36 nm), and the grade
tile's layout, with its three clean draws, is unchanged by the fix.

What was not run
----------------

* DRC judged neither grade level whole. The three draws of the grade
  top judged 515 of its 1,350 windows, and those of the grade tile 57 of
  its 66.
* The GDS of the top holds the SRAMs as empty cells, since the kit has
  no layout of ``fakeram7_64x256``, so DRC and LVS see only their pins.
* The mutants were drawn with sign-off's default seed only.
