Runs
====

Each row is a run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty of 27 ps. Hold is
at the fast corner with the hold uncertainty of 8 ps, in the worse of the
two modes where sign-off ran. Overflow is the global router's, and DRC
counts the router's violations and, where sign-off ran, its deck's. The
area is the standard-cell utilization of the level's core.

=== ======== ======= ================================== ======== ===== ===== ======== ====== ===== =========================
No. Level    Commit  Stage reached                      WNS (ps) TNS   Hold  Overflow DRC    Util. Record
=== ======== ======= ================================== ======== ===== ===== ======== ====== ===== =========================
1   both     9a6ca21 synthesis                          --       --    --    --       --     --    synthesis_lanes.rst
2   cpr_tile 0421940 route                              +16.1    0     +9.8  0        0      64%   (flow bring-up)
3   cpr_top  0707daf placement, ideal clocks            +25.7    0     --    --       --     --    (flow bring-up)
4   cpr_tile 2726933 sign-off: FAIL (record only)       +25.1    0     +2.4  0        0      63.8% signoff_tile_1.rst
5   cpr_tile c317bb1 stage table: FAIL                  --       --    --    --       --     --    stage_table.rst (history)
6   cpr_top  a75a151 sign-off timing, layout            --       --    --    0        7,038  --    signoff_top_1.rst
7   cpr_tile 685c313 sign-off: FAIL (electrical)        +26.0    0     +4.2  0        0      63.7% signoff_tile_2.rst
8   cpr_top  316c7c8 sign-off timing, layout            -19.6    -28.8 +5.6  0        0      51.8% signoff_top_1.rst
9   cpr_tile 7600737 sign-off: PASS                     +21.5    0     +0.1  0        0      63.5% signoff_tile_2.rst
10  cpr_top  5d26cfb sign-off, stopped in DRC           -3.7     -3.7  --    0        0      --    signoff_top_2.rst
11  cpr_tile 6318fcb sign-off: PASS                     +22.4    0     +2.6  0        0      63.6% signoff_top_2.rst
12  cpr_top  6318fcb sign-off, stopped at landing       met      0     met   0        328    --    signoff_top_2.rst
13  cpr_tile dd304b2 sign-off: PASS                     +18.3    0     +2.4  0        0      63.5% signoff_3.rst
14  cpr_top  dd304b2 sign-off: FAIL (rows, DRC)         +15.3    0     +13.2 0        67,859 51.9% signoff_3.rst
15  cpr_tile 123905a sign-off: PASS                     +18.3    0     +2.4  0        0      63.5% signoff_3.rst
16  cpr_top  123905a sign-off, stopped in DRC           --       --    --    0        --     --    signoff_3.rst
17  cpr_tile aec837e sign-off: PASS                     +18.3    0     +2.4  0        0      63.5% signoff_3.rst
18  cpr_top  aec837e sign-off: PASS                     +3.1     0     +12.7 0        0      51.8% signoff_3.rst
19  cpr_tile a053d8a sign-off: PASS                     +18.3    0     +2.4  0        0      63.5% closure_4.rst
20  cpr_top  a053d8a sign-off: PASS                     +34.4    0     +12.5 0        0      52.0% closure_4.rst
21  cpr_tile a053d8a release: PASS                      +18.3    0     +2.4  0        0      63.5% release_1_0.rst
22  cpr_top  a053d8a release: PASS                      +34.4    0     +12.5 0        0      52.0% release_1_0.rst
23  cpr_tile 51a11c7 sign-off: PASS, no record written  +18.3    0     +2.4  0        0      63.5% release_1_0.rst
24  cpr_top  51a11c7 sign-off: PASS, no record written  +34.4    0     +12.5 0        0      52.0% release_1_0.rst
25  tile ECO 4d19e95 sign-off: FAIL (parasitics)        +18.4    0     +1.8  0        0      63.7% eco1.rst
26  top ECO  51a11c7 route: router open after 60 iter.  --       --    --    0        100    --    eco1.rst
27  top ECO  99cf7d0 frozen, equiv: FAIL (equiv)        --       --    --    0        0      --    eco1.rst
28  top ECO  a9062f2 goals: FAIL (539 nets rerouted)    +35.5    0     +10.5 0        0      --    eco1.rst
29  tile ECO a9062f2 sign-off: PASS, recorded           +18.2    0     +1.6  0        0      63.7% eco1.rst
30  top ECO  e74a57c sign-off: PASS, recorded           +34.5    0     +10.1 0        0      52.0% eco1.rst
31  all four 87f5682 make signoff: 27 of 28 steps       --       --    --    0        0      --    eco1.rst
32  top ECO  b09d7a9 sign-off: PASS, record compared    +34.5    0     +10.1 0        0      52.0% eco1.rst
33  cpr_tile 44d77cc sign-off: PASS, no record written  +18.3    0     +2.4  0        0      63.5% release_1_1.rst
34  tile ECO 44d77cc sign-off: PASS, no record written  +18.2    0     +1.6  0        0      63.7% release_1_1.rst
35  cpr_top  44d77cc sign-off: PASS, no record written  +34.4    0     +12.5 0        0      52.0% release_1_1.rst
36  top ECO  44d77cc sign-off: PASS, no record written  +34.5    0     +10.1 0        0      52.0% release_1_1.rst
37  tile ECO 44d77cc release: PASS                      +18.2    0     +1.6  0        0      63.7% release_1_1.rst
38  top ECO  44d77cc release: PASS                      +34.5    0     +10.1 0        0      52.0% release_1_1.rst
39  tile 1.2 5eb5c58 sign-off: FAIL (power workload)    +16.7    0     +4.8  0        0      64.9% grade_1200.rst
40  tile 1.2 3c2162a sign-off: PASS, recorded           +16.7    0     +4.8  0        0      64.9% grade_1200.rst
41  top 1.2  0430616 sign-off: FAIL (levels)            +7.3     0     +12.6 0        0      52.1% grade_1200.rst
42  tile 1.2 0430616 sign-off: PASS, recorded           +16.7    0     +4.8  0        0      64.9% grade_1200.rst
43  top 1.2  ffb341c sign-off: PASS, recorded           +7.3     0     +12.6 0        0      52.1% grade_1200.rst
44  cpr_tile 3f2f194 sign-off: PASS, no record written  +18.3    0     +2.4  0        0      63.5% release_1_2.rst
45  tile ECO 3f2f194 sign-off: PASS, no record written  +18.2    0     +1.6  0        0      63.7% release_1_2.rst
46  cpr_top  3f2f194 sign-off: PASS, no record written  +34.4    0     +12.5 0        0      52.0% release_1_2.rst
47  tile 1.2 3f2f194 sign-off: PASS, no record written  +16.7    0     +4.8  0        0      64.9% release_1_2.rst
48  top ECO  3f2f194 sign-off: PASS, no record written  +34.5    0     +10.1 0        0      52.0% release_1_2.rst
49  top 1.2  3f2f194 sign-off: PASS, no record written  +7.3     0     +12.6 0        0      52.1% release_1_2.rst
50  tile 1.2 3f2f194 release: PASS                      +16.7    0     +4.8  0        0      64.9% release_1_2.rst
51  top 1.2  3f2f194 release: stopped, 25 checks passed --       --    --    0        --     52.1% release_1_2.rst
52  top 1.2  3f2f194 DRC draw, seed 3: FAIL (V4 space)  --       --    --    0        1      --    release_1_2.rst
53  tile 1.2 66302f5 sign-off: PASS, recorded           +16.7    0     +4.8  0        0      64.9% grade_1200.rst
54  top 1.2  6bb9cca sign-off: PASS, recorded           +5.6     0     +12.1 0        0      52.1% grade_1200.rst
55  cpr_tile d9aa82f sign-off: PASS, no record written  +18.3    0     +2.4  0        0      63.5% release_1_2.rst
56  tile ECO d9aa82f sign-off: PASS, no record written  +18.2    0     +1.6  0        0      63.7% release_1_2.rst
57  cpr_top  d9aa82f sign-off: PASS, no record written  +34.4    0     +12.5 0        0      52.0% release_1_2.rst
58  tile 1.2 d9aa82f sign-off: PASS, no record written  +16.7    0     +4.8  0        0      64.9% release_1_2.rst
59  top ECO  d9aa82f sign-off: PASS, no record written  +34.5    0     +10.1 0        0      52.0% release_1_2.rst
60  top 1.2  d9aa82f sign-off: PASS, no record written  +5.6     0     +12.1 0        0      52.1% release_1_2.rst
61  tile 1.2 d9aa82f release: PASS                      +16.7    0     +4.8  0        0      64.9% release_1_2.rst
62  top 1.2  d9aa82f release: PASS                      +5.6     0     +12.1 0        0      52.1% release_1_2.rst
63  tile 1.2 d9aa82f DRC draws, seeds 2 and 3: PASS     --       --    --    0        0      --    release_1_2.rst
64  top 1.2  d9aa82f DRC draws, seeds 2 and 3: PASS     --       --    --    0        0      --    release_1_2.rst
65  cpr_tile 56196cf sign-off: PASS, no record written  +18.3    0     +2.4  0        0      63.5% stage_band.rst
66  tile ECO 56196cf sign-off: PASS, no record written  +18.2    0     +1.6  0        0      63.7% stage_band.rst
67  cpr_top  56196cf sign-off: PASS, no record written  +34.4    0     +12.5 0        0      52.0% stage_band.rst
68  tile 1.2 56196cf sign-off: PASS, no record written  +16.7    0     +4.8  0        0      64.9% stage_band.rst
69  top ECO  56196cf sign-off: PASS, no record written  +34.5    0     +10.1 0        0      52.0% stage_band.rst
70  top 1.2  56196cf sign-off: PASS, no record written  +5.6     0     +12.1 0        0      52.1% stage_band.rst
71  cpr_tile 56196cf stage table: OPEN, spread 290.1 ps --       --    --    --       --     --    stage_table.rst
72  tile ECO 56196cf stage table: OPEN, spread 289.7 ps --       --    --    --       --     --    stage_table_eco1.rst
73  tile 1.2 56196cf stage table: OPEN, spread 270.7 ps --       --    --    --       --     --    stage_table_1200.rst
=== ======== ======= ================================== ======== ===== ===== ======== ====== ===== =========================

Rows 6 and 8 ran on layouts built with flow changes that commits 316c7c8
and 5d26cfb then landed. In row 12 the DRC column counts the shorts that
sign-off's LVS traced, since the run was stopped before DRC reported. The
tile's stage table passed on the layout of row 9 (spread 144.1 ps) and
missed on that of row 11 (187.0 ps).

After row 12, commits efbfd82 and 86dbe88 moved the top's SRAM M6 straps
to 10.8 um and its bumps to 38.4 um, and commits 2c35837 and dd304b2 set
the tile pitch on the tracks' step and the tile's phase input budget. Rows
13 to 18 ran in fresh clones. The builds of rows 13 to 16 gave identical
DEF files, and row 16 was stopped in DRC since its layout was that of row
14. Row 14 failed also on three pending rows that its layout had cleared,
which commit 123905a removed. Commits 382300a and aec837e then changed the
tile's abstract and the top's grid for the DRC markers of row 14. In rows
14 and 18 the DRC column counts the deck's judged markers on 270 of the
die's 1,350 windows. Row 18 is the second run of that commit: the first
started beside the tile's own run and failed only the levels check, since
the tile's GDS had not yet been judged. The tile's stage table passes on the layout of rows
13, 15 and 17 (spread 141.8 ps).

Rows 19 and 20 are the closing runs of the frozen outline, ``make signoff``
with a record in a fresh clone of commit a053d8a, the tile first. The
tile's layout is that of rows 13 to 17. The top's gained its setup margin
from a repair to 15 ps and the input valid pin's move to the middle of
the west edge (``runs/closure_4.rst``). A top rebuilt from commit dd304b2
for comparison repeated row 14's slack exactly (+15.3 ps).

Rows 21 and 22 are ``signoff run --release`` on the same builds as rows
19 and 20, with two more DRC draws of each level
(``runs/release_1_0.rst``). They compared with a record that the same
clone had just written, and a clean checkout of a053d8a fails the top's
record check. Rows 23 and 24 are ``make signoff`` without a record in a
fresh clone of commit 51a11c7, release 1.0, whose design files are those
of a053d8a and whose ``runs/signoff.csv`` holds the record of rows 19 and
20. Their record checks compared with that committed file and passed.

Rows 25 to 30 are ECO 1 on the layouts of release 1.0, the levels
``cpr_tile_eco1`` and ``cpr_top_eco1`` (``runs/eco1.rst``). Rows 25 to 28
ran in the working checkout with the scripts of the named commit and
changes that the next commits landed. Row 25 failed because the new
registers' names lacked the escaped bit index of the rest, so the
parasitics did not reach their pins. Row 26 is the top's first routing,
after a repair of the new nets put some 50 buffers into the rows along
the tiles. Row 27 found four new registers on gated clock nets. Row 28
missed the ECO's own target for rerouted nets. Rows 29 and 30 are the
closing runs of both ECO levels with a record, and their figures are in
``runs/signoff.csv``. In rows 25 to 30 the hold column is the worse of
the two modes at FF, the shift mode's at the tile.

Row 31 is ``make signoff`` in a fresh clone of commit 87f5682. Its
layouts equal those of rows 23, 24, 29 and 30, three of its four sign-off
runs passed, and the ECO top's was ended for memory before its verdict
(``runs/eco1.rst``). Row 32 is the ECO top's sign-off on the layouts of
row 31 from a clone of commit b09d7a9, which holds the record of rows 29
and 30, and it passed with that record compared.

Rows 33 to 38 are the release run of release 1.1, ``make release`` in a
fresh clone of commit 44d77cc with an empty build folder and the
project's lock beside it (``runs/release_1_1.rst``). Rows 33 to 36 are its
``make signoff`` without a record, whose record checks compared with the
committed record of rows 19, 20, 29 and 30, and rows 37 and 38 are
``signoff run --release`` on the two ECO levels. Every layout equalled
those of rows 23, 24, 29 and 30. The ECO tile's four further DRC draws
(seeds 4 to 7, with the commands that ``make eco1-drc-extra`` now runs)
ran in the same clone beside the tops' sign-off and passed.

Rows 39 to 43 are the 1,200 MHz grade (levels ``cpr_tile_1200`` and
``cpr_top_1200``), recorded in ``runs/grade_1200.rst`` with the layout runs
that led to them. Row 39 ran on the layout of the grade's first closure run
and failed only on a power workload that named no run of the testbench,
and on the record, which it did not write. Rows 40 to 43 ran on the final
layouts. Row 41 failed only the levels check, since the tile's GDS had been
merged again after row 40; the DEF was the same. Rows 42 and 43 are the
closing runs, the tile and then the top.

Rows 44 to 52 are the grade's first release run, ``make release`` in a
fresh clone of commit 3f2f194 with an empty build folder and the
project's lock beside it (``runs/release_1_2.rst``). Rows 44 to 49 are
its ``make signoff`` without a record, whose record checks compared with
the committed record of rows 19, 20, 29, 30, 42 and 43, and every layout
equalled that of the closing runs; rows 50 and 51 are ``signoff run
--release`` on the two grade levels, and row 52 is the grade top's DRC
draw of seed 3, which found one V4 spacing marker. Rows 53 and 54 are the
grade's closing runs on the layouts of run 10 of ``runs/grade_1200.rst``,
whose top is laid out again with the tile's via cuts listed deeper in its
abstract; the tile's layout is that of rows 42 and 47.

Rows 55 to 64 are release 1.2, ``make release`` in a fresh clone of
commit d9aa82f with an empty build folder and the project's lock beside
it (``runs/release_1_2.rst``). Rows 55 to 60 are its ``make signoff``
without a record, whose record checks compared with the committed record
of rows 19, 20, 29, 30, 53 and 54, and every layout equalled that of the
closing runs; rows 61 and 62 are ``signoff run --release`` on the two
grade levels, and rows 63 and 64 the two further DRC draws at each grade
level, all clean.

Rows 65 to 73 are ``make signoff`` in a fresh clone of commit 56196cf with
an empty build folder and the project's lock beside it
(``runs/stage_band.rst``). Rows 65 to 70 are its sign-off runs without a
record, whose record checks compared with the committed record of rows
19, 20, 29, 30, 53 and 54. Its DEFs equalled those that ``make`` built
from commit 5bc2bc0, whose layout scripts are release 1.2's, and ``make
release-defs`` passed. Rows 71 to 73 are its stage tables, the first with the
paths across the tile's ports timed in the flat top from register to
register. Each misses the band at the phase input, and
``signoff/pending`` lists the three misses.
