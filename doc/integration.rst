Integration notes
=================

This page is for you if you place Bandera-CPR in the receiver's DSP. The
block is one polarization: the DSP carries two, for X and Y, with no
connection between them. The ports are in :doc:`interface` and the
algorithm in :doc:`specification`.

Views
-----

``make handoff`` collects what you integrate into ``build/handoff/``:

=========================== ====================================================
File                        Contents
=========================== ====================================================
cpr_tile.lef                abstract of the hardened tile
cpr_tile_ss.lib             tile timing at SS, 0.63 V, 100 C, routed parasitics
cpr_tile_ff.lib             tile timing at the fast corner
cpr_tile.gds, cpr_top.gds   layouts of the tile and of the whole block
cpr_tile.v, cpr_top.v       routed netlists, the top with eight tile instances
cpr_tile.spef, cpr_top.spef parasitics extracted from the final layouts
\*.func.sdc, \*.shift.sdc   constraints of each level and mode
=========================== ====================================================

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on the clock, so that the fast view
carries the fast clock-to-output and hides no hold miss at a higher level.
Figures that depend on the SRAM macros rest on the kit's typical-only
view of ``fakeram7_64x256`` and are estimates.

The tile's abstract keeps the exact metal within 1 um of its edge and also
lists its via cuts within 0.2 um of the edge as obstructions, so that a
router reaching a tile pin keeps its own vias clear of the cuts under the
pin. Without them the top's router placed vias 24 nm from the tile's, which
breaks the V4 spacing rule.

Symbols
-------

Drive ``sym_in`` straight from the equalizer's output registers. The port
budgets are 355 ps for the input and for the output, against the mean
clock arrival at the block's port registers, so the equalizer and the
demapper must sit next to the block. There is no backpressure: the
demapper must take a word in every cycle in which ``sym_out_valid`` is
high, exactly 35 cycles after the input word.

The equalizer's gain control must hold the constellation at the nominal
scale of 24 LSB per level (points at plus or minus 24 and 72). The ring
thresholds lie at the radii midway between the rings, so a scale error
``g`` keeps every noise-free symbol in its ring for ``0.88 < g < 1.17``.
The phase reference is linear in the amplitude, so a scale error also
scales the phase reading: a gain that is 5% high reads every phase 5%
high. Hold the scale within 5% of nominal. The thresholds can be moved
with the scale through ``THR_INNER`` and ``THR_OUTER``, but the gains of
the phase reference are fixed.

The output carries a gain of 127/128 (-0.07 dB) from the 8-bit sine and
cosine, and an ambiguity of a quarter turn, which the demapper resolves
with differential coding as for any fourth-power estimate.

Configuration
-------------

Write the staged registers in any order and then write 1 to ``COMMIT``.
The new settings apply from the first symbol word accepted after the
edge that takes the commit's data word, in every tile at once. A read of
``0x11`` to ``0x14`` returns the active set. ``STATUS`` bit 0 records that
some output symbol saturated since it was last cleared, which is a sign
that the input scale is too high.

After a reset the block accepts symbols and configuration four edges
after ``rst_n`` is first sampled high. Its output then follows the
stream with the reset values of every setting: a window of 24 symbols,
the thresholds 3016 and 7896 and an offset of 326.

Output after a reset
~~~~~~~~~~~~~~~~~~~~

A tile's coarse estimate is 0 after a reset until the first of its windows
that holds an inner or outer symbol. Until then the tile decides its middle
symbols against 0. Its own lanes are part of that all-middle window, so its
eight output symbols are all middle symbols. With ``WINDOW`` above 0 its
middle decisions also enter the fine windows of its two neighbors, and for
tile 7 that includes tile 0 of the next word. The figures below count a
word as affected when any of its eight estimates contains such a decision.

For a carrier phase within 18 degrees of 0, a coarse estimate of 0 decides
every middle symbol as the correct one would, and the output does not
change. From 18 degrees one class of middle points takes the wrong offset,
and from 26 degrees both classes do. The tile's estimate then errs by up
to 37 and 45 degrees respectively, and its symbols leave up to 58 LSB from
the sent point and 28 LSB from the nearest point. At 24 degrees the
demapper decides 28% of them wrongly, and at 44 degrees 91%. A neighbor's
estimate can err by as much. An error near 45 degrees can move the unwrap
into the next quadrant, so the output after the affected words may sit a
quarter turn from where it started. Differential decoding treats this as
the ambiguity that every start has anyway.

For uniformly random 16-QAM a symbol is middle with probability 1/2, and
the windows of one tile in successive words share no symbol. A tile with a
window of ``w`` symbols is therefore still at 0 in word ``n`` with
probability ``2^-((n+1)w)``. Tile 0's first window has no previous
neighbor and is ``k`` symbols shorter. Words are counted from 0 at the
first valid word after the reset, and the last two columns give the first
word whose probability of being affected is below 1e-9 and 1e-12, with its
delay after word 0.

======= ======= ======== ======== ======== ======== ========= ============== ==============
WINDOW  Symbols Tile 1-7 Tile 0   Word 0   Word 1   Word 2    Below 1e-9     Below 1e-12
======= ======= ======== ======== ======== ======== ========= ============== ==============
0       8       2^-8     2^-8     3.1e-2   1.2e-4   4.8e-7    word 4, 3.6 ns word 5, 4.4 ns
1       12      2^-12    2^-10    2.7e-3   2.4e-4   6.0e-8    word 3, 2.7 ns word 4, 3.6 ns
2       16      2^-16    2^-12    3.5e-4   1.5e-5   2.3e-10   word 2, 1.8 ns word 3, 2.7 ns
3       24      2^-24    2^-16    1.6e-5   6.0e-8   3.6e-15   word 2, 1.8 ns word 2, 1.8 ns
======= ======= ======== ======== ======== ======== ========= ============== ==============

With ``WINDOW`` above 0, word 1 is affected mostly through tile 0, whose
window adds tile 7's decisions of word 0. When ``rst_n`` is first sampled
high at edge ``k``, word 0 leaves at edge ``k+38`` and word ``n`` at edge
``k+38+n``. At ``WINDOW`` = 3 the output can therefore be trusted from
edge ``k+40`` at either limit, and at ``WINDOW`` = 0 from edge ``k+42`` at
1e-9 and from edge ``k+43`` at 1e-12.

``WINDOW`` is 3 after a reset, and the shortest packet sequence that
commits another value (four words, the first at edge ``k+4``) applies from
word 4. If symbols flow from the first cycle, the first words therefore
always use the 24-symbol window, and the last row applies whatever setting
you commit later. The other rows apply when you hold ``sym_in_valid`` low
until the commit has been taken.

Have the demapper ignore every word before the limit that you choose, for
example by starting its error counters and frame search there. The
figures hold for noise-free symbols at the nominal scale with
``sym_in_valid`` high in each of the first words. With 4 LSB of noise a
symbol reads middle with probability 0.4995, which leaves every limit
unchanged. A gap in ``sym_in_valid`` among the first words shortens the
windows next to it and makes an all-middle window more likely.

The figures were made by ``python3 model/reset_settling.py``, run from the
top of the repository. It computes them exactly from the window's symbols
and also runs 54,000 resets through the reference model, with uniform
symbols and with a middle share of 0.85 that makes the rare cases common.
The counts agree with the exact figures within 1.8 standard deviations,
and every estimate that differs from that of a run started with the
correct coarse estimate lies in a word counted as affected. The hold value
is listed as finding D1 of :doc:`design_review`.

Clock and reset
---------------

``clk`` is the only clock. The top's clock tree drives the tile clock pins
ahead of the top's own registers by the tile's insertion delay, so a
tile's registers and the top's port registers are clocked together.
Place the block's clock pin on the north edge and balance its source as a
leaf of the DSP's tree: the port budgets count from the mean arrival at
the port registers.

``rst_n`` may be asserted and released at any time. The block
synchronizes it. In scan shift (``scan_en`` high), every flip-flop takes
its scan input, the reset synchronizer included, so a reset applied
during shift takes effect only after ``scan_en`` falls.

Scan
----

The top has eight chains from ``scan_in[n]`` to ``scan_out[n]``, each
through the top's own segment and then the four chains of tile ``n``.
ASAP7's scan flip-flops have an inverting output, so each chain passes
its data inverted or not depending on its length; the scan shift test
(``make scan-top``) reports the inversion of every chain. Shift runs at
100 MHz with 2 ns budgets on every port.

Power and floorplan
-------------------

The block's supply is on M8 and M9 straps. The static drop is shared as
1.0% for the tile and 2.0% for the top, with 3.0 mW for each SRAM macro.
The block is about 487 by 259 um, with symbols entering on the west edge
and leaving on the east edge, configuration, clock and reset on the north
edge and scan on the south edge.
