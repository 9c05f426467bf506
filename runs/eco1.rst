ECO 1: zero the words of a held coarse estimate
===============================================

Cause
-----

Design review finding D1: after a reset, a tile whose coarse windows have
all summed to zero keeps the hold value 0 as its coarse estimate and
decides its middle lanes against it. Beyond 16.3 degrees from an axis
those decisions are wrong, and release 1.0 sends the words whose
estimates add them rotated by up to 45 degrees. ECO 1 sends those words as
zeros instead, with ``sym_out_valid`` and the latency unchanged (the
specification's section on held coarse estimates). It is made on the
routed databases of release 1.0, whose RTL, bench and layout scripts stay
as they are.

The change
----------

The RTL change is ``eco/rtl.patch``, which ``make eco1-sources`` applies
with the model, bench and case patches to a copy of the sources under
``build/eco1/src``. The layout change is a scripted stage on each level
(``flow/cpr_tile_eco1/eco1.tcl``, ``flow/cpr_top_eco1/eco1.tcl``) that
writes the same logic as cells and wires, with every cell of the start
database held in place:

* Tile: ``hold_loaded`` on the hold register's gated clock, and the mark
  line ``mark_line[16]`` to ``mark_line[27]`` on the ungated clock, both
  cleared in reset, with their gates; the port ``est_out_mark`` on a free
  M5 track of the north edge, halfway between ``est_out_data[7]`` and
  ``sym_out_valid`` (x = 62.46 um), behind an inverter and a port buffer.
* Top: the eight mark nets, a buffer in the spine's center channel below
  the pin of each pair's outer tile, an OR gate for each pair of
  neighbouring tiles in the channel below the inner tile's pin,
  ``mark_previous`` beside tile 7, the word mark ``mark_line[28]`` to
  ``mark_line[33]`` from the middle of the spine toward the collectors, a
  root buffer and a buffer in the channel for each of the collectors'
  eight load gates, and a mask gate behind each load gate, between the
  gate and the buffers that feed the load flip-flops. The top is read from its
  DEF with the ECO tile's abstract, and the routing guides of the
  released database are read back, since a DEF carries none.
* Scan: each new flip-flop is chained in just ahead of the nearest
  flip-flop of the start database, so every chain keeps its last
  flip-flop, which has a reset value. The tile's chains grow from 873,
  872, 872 and 870 to 873, 872, 882 and 873 flip-flops.

Cells and nets
--------------

Sign-off's frozen check compared each final layout with release 1.0's
(``build/cpr_tile/final.def`` and ``build/cpr_top/final.def``) and passed:
outline and placement at both levels, and pins and pin order at the top.
The figures of the closing runs (rows 29 and 30 of ``runs/runs.rst``),
against the ECO's own targets, which were set from the plan before the
first run:

=================== ========== ========== =========== ==========
Figure              Tile       Target     Top         Target
=================== ========== ========== =========== ==========
cells_added         31         40         56          60
cells_moved         0          0          0           0
cells_removed       0          0          0           0
cells_resized       0          --         0           --
nets_rerouted       74         200        144         400
=================== ========== ========== =========== ==========

The tile adds 13 flip-flops, 11 NOR2, 2 inverters, one NOR3, AOI21 and
AND2, a reset buffer and the port buffer. The top adds 7 flip-flops, 8
NOR2, 8 AND2 masks, 6 OR gates, 2 inverters, 15 buffers of its own and
the 10 hold buffers of its repair. Each stage writes its cells with their
places to ``build/<level>/reports/eco1_cells.tsv``. Fill is removed and
placed again around the new cells and is not counted. Of the top's 144
rerouted nets, 64 are new, 26 changed their pins and 54 kept them and
were taken up by the router. Of the tile's 74, 31 are new and 43 existing
nets were routed again, 31 of them because their pins changed.

Timing of the new paths
-----------------------

Worst setup slack of the new paths at the slow corner, from the reports
of each ECO stage, on the global routes before detailed routing and on
extracted wires after it (``build/<level>/reports/eco1.global_mark.txt``
and ``eco1.mark.txt``):

=========================================================== ============ ==============
Path                                                        Global route Detailed route
=========================================================== ============ ==============
tile: ``mark_line[27]`` to ``est_out_mark`` (530 ps budget) +145.0 ps    +144.6 ps
tile: ``reset_n`` to ``mark_line[16]``                       +463.5 ps    +484.6 ps
top: tile 7's mark to ``mark_line[28]``, across the die     +294.1 ps    +343.1 ps
top: tile 7's mark to ``mark_previous``                     +529.8 ps    +519.1 ps
top: ``mark_line[33]`` to ``g_collector[6].load[1]``        +268.2 ps    +298.6 ps
=========================================================== ============ ==============

At the top the tile's mark leaves through the ECO tile's Liberty view,
so the top's paths include the tile's clock-to-output.

Timing before and after
-----------------------

=============================== ================= =========== ================ ===============
Figure (sign-off)               Tile, release 1.0 Tile, ECO 1 Top, release 1.0 Top, ECO 1
=============================== ================= =========== ================ ===============
Setup slack, SS                 +18.3 ps          +18.2 ps    +34.4 ps         +34.5 ps
Hold slack, FF, functional      +8.0 ps           +7.1 ps     +12.5 ps         +10.1 ps
Hold slack, FF, shift           +2.4 ps           +1.6 ps     +12.5 ps         +10.1 ps
Setup slack, shift, SS          +7.53 ns          +7.53 ns    +0.81 ns         +0.81 ns
Static IR drop                  0.34%             0.34%       1.64%            1.64%
Power, TT                       18.98 mW          19.01 mW    262.99 mW        263.04 mW
Cell area                       3,525.5 um2       3,531.8 um2 6,016.3 um2      6,023.4 um2
Flat timing, SS setup / FF hold --                --          +17.7 / +8.3 ps  +15.8 / +6.3 ps
=============================== ================= =========== ================ ===============

The release figures are those of rows 23 and 24 of ``runs/runs.rst``. The
tile's thinnest margin stays the hold of a neighbour link input in shift
mode, now +1.6 ps, since the new flip-flops load its clock leaves. Flat
timing's worst hold (+6.3 ps at FF) is a scan path into ``mark_line[16]``
inside tile 7. The stage table of the ECO tile (``runs/stage_table_eco1.rst``)
keeps the release's spread of 141.8 ps, with ``hold_loaded`` and
``mark_line[16]`` in stage 16 and each later mark register in its own
stage, and the cloning record (``runs/clone_record_eco1.rst``) lists no
clone.

The patched bench fails on release 1.0's RTL in four of its twelve runs
(``reset``, ``empty``, ``held`` and ``wrap``), for example::

    mismatch: edge 43 sym_out_data symbol 0 expected (0, 0) got (-25, 21)
    mismatches against the model: sym_out_valid 0, sym_out_data 4, cfg_in_ready 0, cfg_out_valid 0, cfg_out_data 0 edges
    BENCH FAIL

On the ECO's RTL and netlists the project's checks passed: scan shift
through the tile's 4 and the top's 8 chains, the four-state reset test of
the RTL and both netlists, the macro enable test in all 12 cases on the
RTL and the netlists, flat timing in both modes at both corners, the
stage table, the cloning record, the utilization (63.7% of the tile's
rows on the final layout), SLVT (none), channel and floorplan checks,
and ``make handoff-eco1``.

Runs that decided the scripts
-----------------------------

The tile's stage routed clean at its first try: 31 cells, a few router
markers cleared in three iterations. The top took eight tries, each
judged at global route, by the first iterations of the router, or by
sign-off's layout and logic checks:

* With the new nets repaired on estimated wires (``repair_design`` and
  ``repair_timing`` with the start design held), 45 to 57 buffers went
  into the rows along the tiles, and the router left 100 to 200
  violations after 60 iterations (18 minutes), mostly shorts on M6. A
  check of the released top's DEF, read back with the ECO tile's
  abstract and routed with no edit, gave 3 violations and then 0, so the
  cause was the edit.
* Without the repair, the router still fought over the rows over the
  SRAMs next to the tiles, where the wires to the tile pins run: OR gates
  beside the pins left 66 violations after 29 rounds, and OR gates beside
  the unwrap's step registers 594 rising to 2,055. Placing the OR gates
  in the center channel, so that each mark wire leaves its pin straight
  across the SRAM row, and masking behind the collectors' load gates, so
  that the nets into the 64 load flip-flops keep their wires, brought the
  count from 61 to 0 in 21 iterations.
* Chaining the seven new flip-flops into one scan segment left two long
  scan wires on the word mark's register outputs: setup -80.9 ps at SS.
  Each flip-flop is now chained beside its nearest neighbour.
* Taking the new flip-flops' clocks from neighbours found by name put
  four of them on gated clocks, and sign-off's equivalence check failed
  on ``mark_line[28]``, ``mark_line[32]``, ``mark_line[33]`` and
  ``mark_previous``. The clock is now taken from the nearest flip-flop
  whose clock net reaches the clock port through buffers alone.
* The scan paths into the new flip-flops, which sit on later clock leaves
  than their chain neighbours, missed hold by 9.5 ps at FF in shift mode.
  A hold repair of the edit's nets alone added 10 buffers.
* Sign-off of that layout counted 539 rerouted nets against the target of
  400. 460 of them kept their pins: the router had taken them up around
  the new wires, and 232 lay in one 40 by 20 um window at the north-east
  collectors, where one buffer's net ran 53 um along the row next to
  tile 4 to reach two masks, and tile 4's mark wire ran beside it. With a
  buffer in the channel for each mask and for the mark of each pair's
  outer tile, every new wire either crosses an SRAM row straight or runs
  in the channel: the router closed in 7 iterations, and 144 nets were
  rerouted (64 new, 26 with changed pins, 54 taken up).

Pictures
--------

.. image:: cpr_tile_eco1_change.png
   :width: 300
   :alt: The tile's changed area, the mark line from the coarse zero flag to the new pin

.. image:: cpr_top_eco1_change.png
   :width: 480
   :alt: The top with the ECO's cells and the nets on their pins highlighted

The first picture frames the tile's new cells (highlighted) and their
nets, from the coarse zero flag at the bottom right to the new pin at the
top edge. The second shows the whole top with the new cells and their
nets highlighted. Both are made by ``make pictures-eco1``.

A fresh clone
-------------

``make signoff SIGNOFF_FLAGS="-j 8"`` ran in a fresh clone of commit
87f5682, with an empty build folder and no lock beside it, while the
closing run of the ECO top still ran in the working checkout. It rebuilt
both levels of release 1.0 and both ECO levels: every final DEF was
byte for byte that of the closing runs (rows 23, 24, 29 and 30 of
``runs/runs.rst``). 27 of its 28 steps passed, with every project check
of both releases::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS cpr_tile_eco1: 29 passed; not applicable: lock, macros, antenna, levels, faults
    SIGNOFF PASS cpr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    27 passed, 1 failed

The failed step is the ECO top's sign-off, which the kernel ended for
memory 15 minutes in, after 15 passed checks and before any verdict,
while the release top's ran beside it and the CI run of another clone
beside both. ``make signoff`` now signs off the two tops one after the
other. That commit's record held the ECO tile's figures, whose record
check passed, and not yet the ECO top's.

The ECO top's sign-off then ran alone on the same fresh-clone layouts from
a clone of commit b09d7a9, which holds the record of both ECO levels, and
passed, its record check included (row 32 of ``runs/runs.rst``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpr_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

These runs are not the release run of release 1.1, which built, signed
off and judged everything in one fresh clone of commit 44d77cc, the
commit that holds the record (``make release``, rows 33 to 38 of
``runs/runs.rst``, ``runs/release_1_1.rst``).

What was not run
----------------

* Sign-off's DRC judges a draw of the die's windows. The ECO tile's
  seven draws (three in the release run, four more in the same clone)
  cover its whole die; the ECO top's three draws cover only part of the
  top's changed area (``runs/release_1_1.rst``, ``runs/eco1_drc_windows.rst``).
  The router reported no violation in either ECO stage (0 markers at the
  end of each).
* The fault checks of the top's macro enable rule are not repeated at the
  ECO top, whose configuration lists no [[fault]]: the rule and the
  delay buffer are unchanged, and ``make sram-enables-eco1`` and
  ``make sram-enables-netlist-eco1`` check it in every ECO case.
* Four mutants of the top survive as in release 1.0 (20, 90, 98 and 107),
  and none of the ECO's logic. The tile's mutant 95 (the mark line without
  its reset) is caught only by the tile port bench.
* Every figure that touches the SRAMs rests on their typical-only view and
  is an estimate.
