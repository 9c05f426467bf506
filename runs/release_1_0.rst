Release 1.0
===========

Release 1.0 is commit 51a11c7: the block of the closing runs
(``runs/closure_4.rst``), with the tile's hand-off views committed in
``views/`` and the closing runs' record in ``runs/signoff.csv``. Its
design files are those of commit a053d8a, which was first named as the
release. ``git diff --stat a053d8a 51a11c7`` lists only records and
documents::

    README.rst                  | 117 ++++++----
    doc/integration.rst         | 523 ++++++++++++++++++++++++++++++++++++++------
    doc/specification.rst       |  36 ++-
    runs/clock_arrival.rst      |  78 +++----
    runs/clone_record.rst       |   6 +-
    runs/closure_4.rst          | 233 ++++++++++++++++++++
    runs/cpr_top_congestion.png | Bin 298876 -> 297771 bytes
    runs/cpr_top_layout.png     | Bin 134487 -> 134818 bytes
    runs/flat_timing.rst        |  48 ++--
    runs/release_1_0.rst        | 127 +++++++++++
    runs/runs.rst               |  15 ++
    runs/signoff.csv            |  10 +-
    runs/stage_table.rst        |   6 +-
    tools/README.rst            |   3 +-
    14 files changed, 1009 insertions(+), 193 deletions(-)

A clean checkout of a053d8a does not pass: its top fails sign-off's
record check, with a setup slack of 34.4 ps against a recorded 3.1 ps and
a cell area of 6,016.3 um2 against 5,794.7. The ``runs/signoff.csv`` of
that commit still held the figures of commit aec837e, because the record
of the closing runs landed one commit later, in 238a5ec. The release runs
below passed only because they compared with the file that ``--record``
had just written in the same clone. The release procedure has changed
since: the closing run's record is committed first, and the release run
(``make release``) starts from a fresh clone of that commit, writes no
record and refuses a checkout with changes (README, building and testing).

Fresh clone of 51a11c7
----------------------

``make signoff SIGNOFF_FLAGS="-j 10"`` ran once in a fresh clone of
51a11c7 with ``build`` a link to an empty folder, without ``--record``.
All 14 steps passed in 73 minutes (rows 23 and 24 of ``runs/runs.rst``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    14 passed, 0 failed

Every figure repeated those of the closing runs: setup +18.3 and +34.4 ps
at SS, hold +2.4 and +12.5 ps at FF, static drop 0.34% and 1.64%, power
18.98 and 262.99 mW, die areas 5,931 and 127,649 um2. The project's checks
(scan shift, four-state reset, macro enables on the RTL and the netlists,
flat timing, the stage table with a spread of 141.8 ps, the cloning
record, the floorplan checks and the hand-off views) passed on the same
layouts. The lock check was not applicable because the clone had no
lock beside it. The lock of the project now also holds the limits of
ECO 1's levels, which 51a11c7 predates. The release bars
(``signoff run --release``) were not run again on this clone.

Closing and release runs of a053d8a
-----------------------------------

The closing and release runs of a053d8a, in a fresh clone with ``build``
a link to an empty folder::

    make signoff SIGNOFF_FLAGS="--record -j 12"
    make clock-report TILE_ROUTED=build/cpr_tile/final.odb TOP_ROUTED=build/cpr_top/final.odb
    signoff run signoff/cpr_tile.toml --release -j 10 --out build/release/cpr_tile
    signoff run signoff/cpr_top.toml --release -j 12 --out build/release/cpr_top
    signoff run signoff/cpr_tile.toml --only drc --seed 2 -j 3 --out build/release/drc_tile_2
    signoff run signoff/cpr_tile.toml --only drc --seed 3 -j 3 --out build/release/drc_tile_3
    signoff run signoff/cpr_top.toml --only drc --seed 2 -j 14 --out build/release/drc_top_2
    signoff run signoff/cpr_top.toml --only drc --seed 3 -j 14 --out build/release/drc_top_3

The ``make release`` of that commit ran the same sequence but the clock
report, one step after another, and wrote the record itself. Here the
tile's two DRC draws ran beside the top's release run, and the clock
report beside the tile's. The release runs compared their figures with
the ``runs/signoff.csv`` that the first command wrote, which landed one
commit later.

Verdicts
--------

``make signoff`` passed all 14 of its steps: both layouts, sign-off of
each level with a record, scan shift of every chain, the four-state reset
test, the macro enable test on the RTL and the routed netlists, flat
timing, the stage table, the cloning record, the floorplan, channel,
utilization and SLVT checks, and the hand-off views. Its sign-off runs
are rows 19 and 20 of ``runs/runs.rst``, and the release runs rows 21
and 22::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

    release, cpr_tile:
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 765 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    release, cpr_top:
    PASS  drc          3 of 3 items passed, 2254 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release runs gave the same figures as the closing runs: setup +18.3
and +34.4 ps at SS, hold +2.4 and +12.5 ps at FF, static drop 0.34% and
1.64%, power 18.98 and 263.0 mW, all within the record check's 2%. The
checks that stayed not applicable printed these reasons: frozen, the
configuration freezes nothing; antenna, the kit has no antenna rules;
macros (tile), the layout holds no macro; levels (tile), no macro is a
hardened block with a GDS and no netlist; faults (tile), no fault is
listed for this run; rebuilt (top), no rebuilt view is listed.

At the release, mutants count the design's own bench alone: the tile's
figure falls from 30/30 and 20/20 to 29/30 and 17/20 (survivors 20, 92,
98 and 113, which the tile port bench catches), above the bars of 26/30
and 14/20. The top's is 29/30 and 17/20 in both runs.

DRC draws
---------

Sign-off's deck runs on a draw of the die's windows. The release layout
of each level was judged on three draws:

========= ============= ============================ ============== ==================================
Level     Draw          Windows judged               Judged markers Markers in stock-block rules
========= ============= ============================ ============== ==================================
cpr_tile  default seed  36 of 66                     0              12,865 in 11 rules
cpr_tile  seed 2        36 of 66                     0              12,430 in 11 rules
cpr_tile  seed 3        36 of 66                     0              12,324 in 11 rules
cpr_top   default seed  270 of 1,350                 0              414,332 in 14 rules
cpr_top   seed 2        270 of 1,350                 0              426,398 in 15 rules
cpr_top   seed 3        270 of 1,350                 0              408,335 in 14 rules
========= ============= ============================ ============== ==================================

Each draw passed (``PASS  drc  3 of 3 items passed``). The default draw
is the one of both the closing and the release runs. The draws may
overlap, and the reports do not list the windows drawn, so the three
draws judged at most 810 of the top's 1,350 windows and an unknown share
of the tile's 66. The whole die was not judged. The markers in rules that stock blocks break too are counted but
not judged by sign-off. At the top the SRAMs are black boxes, judged as
their LEF pins. The seed runs took 1,540 and 1,567 s at the top.

Project checks
--------------

On the layouts of this release: scan shift through the tile's 4 chains
(873, 872, 872 and 870 flip-flops) and the top's 8 (4,361 and 7 of
4,368, chain 0 inverted), the four-state reset test of the RTL and both
netlists, the macro enable test in every bench case on the RTL and on
the routed netlists, flat timing (+17.7 ps setup at SS, +8.3 ps hold at
FF), the clock arrival report (every tile within 30 ps of its top
registers), the stage table (spread 141.8 ps against 177.8 ps), the
cloning record, and the floorplan, channel (9.83 um), utilization and SLVT
checks all passed.

Views
-----

``make handoff`` wrote, from these layouts, into ``build/handoff/``: the
tile's LEF, GDS, netlist and its Liberty at SS, TT and FF; the top's GDS
and netlist; the SPEF of each level under the names of SS, TT and FF (one
extraction, since the kit has one set of rules); and the SDC of each
level and mode. The tile's LEF and SS and FF Liberty are committed in
``views/``, and the release runs' rebuilt check found them equal to the
ones built. The integration notes list every view.

What was not run
----------------

* The GDS of the top holds the SRAMs as empty cells, since the kit has
  no layout of ``fakeram7_64x256``, so DRC and LVS see only their pins.
* No DRC draw covers the whole die.
* The mutants were drawn with sign-off's default seed only.
* Every timing and power figure that touches the SRAMs rests on their
  typical-only view and is an estimate.
