Closure at the frozen outline
=============================

The third pass signed both levels off at commit aec837e, with the top's
setup slack at SS down to +3.1 ps from +15.3 ps at commit dd304b2. This
record reads the paths behind that figure, gives the fix, and records the
closing runs of commit a053d8a, which also hold both floorplans to the
outlines frozen with the RTL and check the delay buffer's macro enables.

What limits the top
-------------------

The ten worst setup endpoints of the top's own sign-off timing at SS
(functional mode, against the tile's views) were read from
``timing/func/SS`` of a ``signoff run --only slack`` on a rebuild of
aec837e, which gave the same figures as the landed run (+3.131 ps setup,
+12.7 ps hold). Eight of the ten are one path class: ``cfg_in_data`` to
the configuration response registers ``u_config.cfg_out_data``. The other
two are ``sym_in_valid`` to the input clock gates of tiles 5 and 4. None touches an
SRAM, so the macros' typical-only view and its 10% derate play no part.
Every time below is in ps. The reference is the late arrival at the port
register that the input budget counts from, the budget is the
specification's input delay, and the capture column is the clock's
arrival at the capturing register or gate.

========================================== ======= ========= ====== ======= ===== ==== ======= ==============
Path                                       Slack   Reference Budget Buffers Logic Wire Capture Setup and unc.
========================================== ======= ========= ====== ======= ===== ==== ======= ==============
cfg_in_data[2] to cfg_out_data[0]          +3.1    392.0     490    83.1    210.3 7.5  340.4   43.5
sym_in_valid to g_input[5] gate            +3.6    392.0     355    252.0   2.2   17.7 212.7   79.1
cfg_in_data[2] to cfg_out_data[1]          +5.5    392.0     490    83.1    208.6 7.5  340.4   42.7
cfg_in_data[2] to cfg_out_data[5]          +19.9   392.0     490    83.0    186.7 6.5  340.0   50.9
cfg_in_data[2] to cfg_out_data[7]          +20.5   392.0     490    83.0    185.7 6.5  340.1   51.4
cfg_in_data[2] to cfg_out_data[11]         +21.8   392.0     490    83.0    183.3 6.5  340.2   52.6
cfg_in_data[2] to cfg_out_data[2]          +23.3   392.0     490    83.0    183.5 6.5  340.1   50.8
cfg_in_data[2] to cfg_out_data[6]          +24.4   392.0     490    83.0    183.8 6.5  340.2   49.5
sym_in_valid to g_input[4] gate            +24.5   392.0     355    225.9   4.5   17.7 273.8   143.2
cfg_in_data[2] to cfg_out_data[4]          +24.5   392.0     490    83.0    183.8 6.5  340.1   49.3
========================================== ======= ========= ====== ======= ===== ==== ======= ==============

The configuration pins sit on the north edge over the middle of the
spine, and the north tile row lies between them and ``u_config``, which
is placed just south of it, about 60 um from the pins. The read address
is decoded from ``cfg_in_data[7:0]`` in the cycle that takes it, so the
path is two buffers across the tile row and seven levels of decode and
read multiplexer into the response register, whose gated clock arrives
52 ps ahead of the reference. At aec837e the two buffers were a BUFx3 at
the pin driving the 60 um wire and a BUFx6f, 83 ps together, against
about 57 ps for the pair of BUFx12f in the layouts before and after.

``sym_in_valid`` enables the input register clock gates of all eight
tiles, which lie near their own tiles' input registers across the whole
die, and its pin was the first of the west edge's row, in the die's
south-west corner. Its route to the gates of tiles 2 to 5 in the middle
of the die ran through eight BUFx12f and about 400 um, 226 to 252 ps of
its 399 ps.

The cause of the drop from dd304b2 is the flow rather than one structure.
The flow repaired setup to zero, and its own estimate put these port
paths at +1.8 ps (dd304b2) and +3.4 ps (aec837e) after the ECO stage.
Sign-off's extraction then read the same class of paths anywhere between
+3 and +28 ps, depending on which buffers the repair had happened to
leave. At dd304b2 the configuration path read +28.4 ps with the stronger
buffer pair, and the worst path there was a tile estimate into the
unwrap (+15.3 ps). The grid change of aec837e moved the routing enough
to change that choice. No detour around the tile's new edge obstructions
shows in the paths: the wire delays stay under 18 ps.

The fix
-------

Commit 1ac544e makes two changes in the top's flow:

* ``repair_timing`` repairs setup to a margin of 15 ps at the placement,
  clock tree, route and ECO stages, so that the port paths end with the
  margin that the flow's and sign-off's extractions differ by.
* ``sym_in_valid`` stands in the middle of the west edge, between the
  symbols of the south and north rows (at y = 130.1 um), closer to the
  clock gates in the middle of the die.

The configuration registers were left where the placer puts them: the
north tile row leaves no room nearer the pins, and the channel between
tiles 6 and 5 is kept free of cells.

At global route the rebuilt top showed +35.6 ps at SS in the flow's own
timing, against -3.4 ps at aec837e, with no overflow, so it was routed.
Sign-off's timing of the routed layout (``--only slack``):

========================================== ======= ========= ====== ======= ===== ==== ======= ==============
Path                                       Slack   Reference Budget Buffers Logic Wire Capture Setup and unc.
========================================== ======= ========= ====== ======= ===== ==== ======= ==============
cfg_in_data[5] to cfg_out_data[0]          +34.4   397.4     490    56.0    204.7 12.0 347.1   41.7
cfg_in_data[5] to cfg_out_data[12]         +36.3   397.4     490    58.8    193.7 10.4 347.1   49.5
cfg_in_data[5] to cfg_out_data[15]         +36.9   397.4     490    58.8    193.6 10.4 347.1   49.1
sym_in_valid to g_input[4] gate            +80.3   --        355    --      --    --   --      --
========================================== ======= ========= ====== ======= ===== ==== ======= ==============

============================= ============ ============ ==============
Figure                        dd304b2      aec837e      a053d8a
============================= ============ ============ ==============
Setup slack, SS, sign-off     +15.3 ps     +3.1 ps      +34.4 ps
Worst configuration path      +28.4 ps     +3.1 ps      +34.4 ps
Worst ``sym_in_valid`` path   +24.6 ps     +3.6 ps      +80.3 ps
Hold slack, FF, sign-off      +13.2 ps     +12.7 ps     +12.5 ps
Flow's setup after the ECO    +1.8 ps      +3.4 ps      +35.5 ps
Placed instances (DEF)        256,064      258,186      254,583
Top cell area, sign-off       --           5,795 um2    6,016 um2
============================= ============ ============ ==============

The margin cost 3.8% of the top's own cell area (5,795 to 6,016 um2 in
sign-off's figures), mostly in upsized cells, while the top has 3,600
fewer instances than at aec837e, because the earlier repair left fewer
paths for the later stages to mend. The utilization rose from 51.8% to
52.0%. The next step, if the top needs more, is to register the
configuration read address before its decode, which moves the response
one cycle later and so changes the interface specification.

The tile's shift hold
---------------------

The tile's worst hold is +2.4 ps at FF in shift mode, from
``nbr_next_fine_in_data[19]`` to ``fine_window.next_sum[19]``. It is a
neighbor link input, which the shift mode's constraints give a minimum
input delay of 0 against the port reference, through an input buffer and
an AND gate (29 ps) into a register whose gated clock arrives 16 ps after
the reference. The eight worst hold endpoints are all this link's bits.
At the top the same input comes from the neighbor tile's register, whose
clock-to-output adds some 40 ps, and flat timing reads the block's hold
at +8.3 ps or more. The tile was not changed. The next step would be to
repair the tile's hold to 10 ps instead of 5, which moves no other figure
by more than the tile's margins.

The delay buffer's mutants
--------------------------

Mutants 90 and 98 of the top's draw change only when the SRAMs are
enabled. The specification now states the enable rule as a power
requirement (section Delay buffer, Macro enables). Sign-off's bench may
judge only the ports, and its design check refuses a bench that binds a
checker into the design, so the rule is checked by the project's own test
(``make sram-enables``), which runs every bench case with a checker bound
to each macro. Both mutants are planted as sign-off faults
(``tests/faults``) and the test catches both::

    sram: reset: ... u_column0.u_bank_a.u_macro: ce_in x at edge 5, 5 edges after rst_n was sampled low at edge 0; rule: no macro is enabled while the block is in reset
    sram: gaps: ... u_column0.u_bank_b.u_macro: ce_in 1 with we_in x at edge 11; rule: a macro is enabled only for a valid symbol word

Sign-off's mutant figure still counts them as survivors, since the faults
do not count towards it. Mutants 20 and 107 stay as shown equivalent at
the ports in ``runs/signoff_3.rst``.

Closing runs
------------

Both levels were built by ``make signoff SIGNOFF_FLAGS="--record -j 12"``
in a fresh clone of commit a053d8a with an empty build folder. The run
built both layouts, signed off the tile and then the top, ran the
project's checks and wrote the hand-off views (14 steps passed, 0 failed).
The clock arrival report, which that sequence does not run, was run on
the same layouts afterwards. The top's layout is identical to the one
judged above (same DEF checksum)::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 6 s
    PASS  drc          3 of 3 items passed, 2076 s
            note: the deck ran on 270 of the die's 1350 windows; --seed draws others

The outline goals pass at both levels: the tile's die is 5,930.8 um2
(goal 5,940) and the top's 127,648.6 um2 (goal 127,700).

============================== ============ ============ ==========================
Figure                         cpr_tile     cpr_top      Specification
============================== ============ ============ ==========================
Setup slack, SS                +18.3 ps     +34.4 ps     >= 0
Hold slack, FF                 +2.4 ps      +12.5 ps     >= 0
Static drop                    0.34%        1.64%        1.0% and 2.0%
Power, sustained workload, TT  18.98 mW     263.0 mW     --
Clock tree skew                14.1 ps      44.7 ps      --
Port register skew             7.5 ps       12.4 ps      <= 30 ps
Utilization                    63.5%        52.0%        --
Die area                       5,931 um2    127,649 um2  goals 5,940 and 127,700
Coverage, lines and branches   100%, 100%   100%, 100%   90%
Mutants, all and control       30/30, 20/20 29/30, 17/20 26/30, 14/20
Judged DRC markers             0            0            0
============================== ============ ============ ==========================

The project's checks passed on the same layouts: scan shift through the
tile's 4 and the top's 8 chains, the four-state reset test of the RTL and
both netlists, the macro enable test on the RTL and on the routed
netlists, flat timing in both modes at both corners (+17.7 ps setup at SS,
+8.3 ps hold at FF, ``runs/flat_timing.rst``), the stage table (spread
141.8 ps against 177.8 ps), the cloning record, the clock arrival report,
and the floorplan, channel (9.83 um), utilization and SLVT checks. The
clock report finds one SRAM, ``u_column3.u_bank_a``, leading its driving
registers by 46.6 ps at FF, under the 50 ps that the tree aims for, and
does not hold it to that bar. The macro's hold on those paths is timed by
sign-off and flat timing and met.

Checks that sign-off reported not applicable, with the reason it printed:

========= ========================================================= =========================================
Check     cpr_tile                                                  cpr_top
========= ========================================================= =========================================
frozen    the configuration freezes nothing                         the configuration freezes nothing
antenna   the kit has no antenna rules                              the kit has no antenna rules
macros    the layout holds no macro                                 (passed, 11 of 11)
levels    no macro is a hardened block with a gds and no netlist    (passed, 1 of 1)
faults    no [[fault]] is listed for this run                       (passed, 2 of 2)
rebuilt   (passed, 3 of 3)                                          no [[rebuilt]] view is listed
record    17 figures were written to runs/signoff.csv, not compared 18 figures were written to runs/signoff.csv, not compared
========= ========================================================= =========================================

The record check compares only in a run without ``--record``, which the
release runs are (``runs/release_1_0.rst``).

What was not run or stays open
------------------------------

* Four mutants of the top survive its bench: 20 and 107 are equivalent at
  the ports (``runs/signoff_3.rst``), and 90 and 98 are caught only by
  the project's macro enable test, which sign-off runs as faults but does
  not count for the mutant figure.
* Design review finding D1 stays open, with its row in
  ``signoff/pending`` and the model test as an expected failure. The
  integration notes give the output after a reset in numbers, and the
  design review describes a fix with its cost.
* The tile's shift hold margin (+2.4 ps) was not changed.
* DRC was judged on 270 of the top's 1,350 windows in this run. The
  release record gives two more draws.
