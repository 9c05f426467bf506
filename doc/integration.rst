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
