Whole sign-off runs of both levels, third pass
==============================================

Every run below was made with ``signoff run signoff/<level>.toml --record
-j 4`` (one at ``-j 12``, as noted) in a fresh clone whose ``build/`` was empty, after ``make`` had built
both levels there at 8 threads. The tile ran before or beside the top. The
clones of commits dd304b2 and 123905a built identical DEF files for both
levels, and the clone of commit aec837e the same tile.

Changes since the second pass
-----------------------------

============ ================================================================ ==========================
Commit       Change                                                           Aimed at
============ ================================================================ ==========================
efbfd82      SRAM grid's M6 straps at 10.8 um                                 top routing over the SRAMs
86dbe88      top's mesh fed from bumps 38.4 um apart                          static drop
2c35837      tile pitch in steps of the tile's track grid (0.432 um)          channels of 10.26 um
dd304b2      tile's ``phase_in`` budget 580 ps instead of 520 ps              stage band
9298c0e      bench cases at the middle lanes' decision boundary, and zero-    tile mutants 26 and 109
             sum windows after a reset in traffic
69b5789      tile port bench as an extra bench of the tile                    tile mutants 20, 92, 98,
                                                                              113
123905a      pending rows cleared for the items that dd304b2 passes           --
382300a      tile abstract lists its via cuts within 0.2 um of the edge       top DRC, V4
aec837e      top grid's stacks from M7 to the rails cut at an 80 nm pitch     top DRC, V6
============ ================================================================ ==========================

Tile
----

At commits dd304b2, 123905a and aec837e the tile gave SIGNOFF PASS, with
the same timing, power and layout figures. Its mutant figures rose from
28/30 and 16/20 at dd304b2 to 30/30 and 20/20 with the bench of 123905a::

    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

========================= ============ ============ ================================
Figure                    6318fcb      aec837e      Note
========================= ============ ============ ================================
Setup slack, func SS      +22.4 ps     +18.3 ps
Hold slack, shift FF      +2.6 ps      +2.4 ps      worst hold of every mode
Hold slack, func FF       --           +8.0 ps
Power (workload, TT)      18.86 mW     18.98 mW
Static drop               --           0.34%
Mutants, all              28/30        30/30        29/30 by the top bench alone
Mutants, control          16/20        20/20        17/20 by the top bench alone
========================= ============ ============ ================================

Before the extra bench, four tile mutants survived the top bench (20, 92,
98 and 113). Each changes a tile output only while its valid bit is low,
where the top's registers do not load it, so no bench at the top's ports
can see them. The tile port bench (``tests/ports/cpr_tile_ports_tb.sv``)
checks the tile's interface rules at its own ports and catches all four.
Sign-off counts an extra bench for the mutant figure but not at a
release, where the tile stands at 96.7% and 85.0% by the top bench alone,
above its bars.

Top at commit dd304b2
---------------------

The top's run gave SIGNOFF FAIL. Its LVS, electrical and record groups
failed only on the pending rows for the shorts, the slew pin and the
record, which the layout had cleared: LVS traced no short and no pin was
over its slew limit. Commit 123905a removed those rows. DRC failed on two
via rules in the top's own layout::

    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row cpr_top:electrical:slew/*: remove the row
    FAIL  lvs          fail pending/shorts: nothing fails under the pending row cpr_top:lvs:shorts: remove the row
    OPEN  drc          3 of 5 items passed, 6307 s
            fail rule/V4.S.1-2-3: 54 of 'Min. spacing between V4 : 33nm' at (19.16, 57.16) in cpr_top ...
            fail rule/V6.S.1-2-3: 67805 of 'Min. spacing between V6 : 45nm' at (370.15, 76.41) in cpr_top ...
            note: the deck ran on 270 of the die's 1350 windows; --seed draws others

The run at commit 123905a, on the same layout, was stopped in DRC once the
cause of these markers was known.

Every V6 marker in the deck's reports was a gap of 34 nm between two cuts
in one row. They lay in the via stacks that the top's grid drops from its
M7 straps to the M2 rails (``add_pdn_connect -layers {M2 M7}``), whose V6
arrays were cut at a pitch of 66 nm, where the deck asks for 45 nm between
cuts. The SRAM and tile connections already used a cut pitch of 80 nm.
Commit aec837e cuts the stacks at 80 nm too.

The V4 markers were pairs of V4 cuts 24 nm apart at the tiles' signal pins,
all on the edges that face the spine (y = 57.2 and 203.1 um), for example
the pin ``sym_dly_data[1]`` of tile 4 at (470.30, 203.06).
The top's router dropped its own via onto the M5 pin, beside the tile's
via under the same pin, which the tile's abstract did not show, since the
abstract has no cut layers. Commit 382300a lists the tile's 1,008 via cuts
within 0.2 um of its edge as obstructions in the abstract. On the new layout
the top's router reaches that pin on M5 from a via 84 nm outside the tile.

Top at commit aec837e
---------------------

The first run of this commit passed every group but ``levels``, which
it had started five seconds after the tile's own run, before that run had
judged the tile's GDS::

    PASS  slack        36 of 36 items passed, 698 s
    PASS  lvs          7 of 7 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 4499 s
    PASS  drc          3 of 3 items passed, 5545 s
            note: the deck ran on 270 of the die's 1350 windows; --seed draws others
            note: 417866 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail cpr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top was then run again on the same build, after the tile's run had
finished, at 12 jobs::

    PASS  slack        36 of 36 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 777 s
    PASS  ir           2 of 2 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs gave the same figures, apart from the RTL simulation time and
the cell count of all levels (194,861), which only the levels check
reports.

========================= ============ ============ ===============================================
Figure                    dd304b2      aec837e      Note
========================= ============ ============ ===============================================
Setup slack, func SS      +15.3 ps     +3.1 ps      against the tile's Liberty views
Hold slack, FF            +13.2 ps     +12.7 ps     both modes
Static drop               1.57%        1.56%        top's share 2.0%, bumps 38.4 um apart
Power (workload, TT)      262.4 mW     261.8 mW     of which 201.9 mW in the tiles and SRAMs
Clock skew, top tree      41.1 ps      40.1 ps
Port register skew        18.1 ps      20.5 ps
Router violations         0            0
DRC markers (judged)      67,859       0            on 270 of the die's 1,350 windows
Utilization               51.9%        51.8%        top's own cells in its rows
Mutants, all / control    29/30, 17/20 29/30, 17/20 bars 26/30 and 14/20
========================= ============ ============ ===============================================

The setup slack at SS is thin: +3.1 ps, against +15.3 ps on the layout of
commit dd304b2, whose layout differed from placement onward, since the grid and the
tile's abstract changed. Flat
timing of the same layout gives +9.2 ps (``runs/flat_timing.rst``).

Surviving mutants of the top
----------------------------

Four of the top's drawn mutants survive its bench. None of them changes a
port of the top, as the RTL shows, so no bench at those ports can catch
them. They are listed here rather than answered with a test.

======== ====================================== ==============================================================
Survivor Mutation                               Why the ports never differ
======== ====================================== ==============================================================
20       ``cpr_lane_front.sv:105``, bit 0 of    The partial sum (432 times the reference) and the whole sum
         the inner ring's partial sum stuck at  are even, so adding 1 never carries into bit 5, and ``phi4``
         1 (tile 3, lane 1)                     (the sum shifted right by 5) is unchanged.
90       ``cpr_delay_column.sv:62``, ``rst_n``  The bank enables then follow the write and read requests
         stuck at 1 in the bank enables         during a reset too. A word written then is read only by a
                                                valid read, and the reset clears the valid bits.
98       ``cpr_delay_column.sv:67``,            Bank B is then enabled in every write slot. Without a valid
         ``write_valid`` stuck at 1 in bank B's word its address, write strobe and data are those of its last
         enable                                 access, so it either writes the same word again or makes a
                                                read that no valid word takes.
107      ``cpr_delay_column.sv:22``, the edge   Both addresses come from the same count, so the delay stays 25
         counter reset to 2 instead of 0        edges and each bank keeps its parity.
======== ====================================== ==============================================================

Mutants 90 and 98 change the SRAMs' activity and so their power, which
the bench does not measure.

What else was run
-----------------

On the layouts of commit aec837e the project's own checks pass: scan shift
of the tile's four and the top's eight chains, the four-state reset test of
the RTL and both netlists, flat timing in both modes at both corners
(``runs/flat_timing.rst``), the clock report (``runs/clock_arrival.rst``),
the stage table (``runs/stage_table.rst``, spread 141.8 ps), the floorplan,
channel (9.83 um), utilization and SLVT checks of both levels, and
``make handoff``. The same checks passed on the layouts of commit dd304b2.
