Integration notes
=================

Bandera-CPR is the carrier phase recovery of one polarization, hardened as
one block, ``cpr_top``, that contains eight copies of a hardened tile
(``cpr_tile``) and eight SRAM macros (``fakeram7_64x256``). The DSP
carries two blocks, for X and Y, with no connection between them. This
page is for you if you place the block in the DSP. It gives what the
hand-off views do not show. The ports and registers are specified in
:doc:`the interface specification <interface>`, and the algorithm, the
pipeline and the floorplan in :doc:`the specification <specification>`.

Views
-----

``make handoff`` writes the views of release 1.0 into ``build/handoff/``.
Release 1.0 is commit 51a11c7, whose design files are those of commit
a053d8a, and its layouts gave SIGNOFF PASS in runs 19 to 24 of the run
table (``runs/runs.rst``, recorded in ``runs/release_1_0.rst``). The layout, timing and power figures on this
page come from those
runs and from the project's checks on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 36 16 30

   * - File
     - Contents
     - Corner
     - Written by
   * - ``cpr_tile.lef``
     - abstract of the tile
     - --
     - ``make views-tile`` (``flow/cpr_tile/views.tcl``)
   * - ``cpr_tile_ss.lib``
     - tile timing on its extracted wires
     - SS, 0.63 V, 100 C
     - ``make views-tile``
   * - ``cpr_tile_tt.lib``
     - tile timing, read by the top's power analysis
     - TT, 0.70 V, 25 C
     - ``make views-tile``
   * - ``cpr_tile_ff.lib``
     - tile timing on its extracted wires
     - FF, 0.77 V, 0 C
     - ``make views-tile``
   * - ``cpr_tile.gds``
     - tile layout
     - --
     - ``make final-tile`` (``build/cpr_tile/final.gds``)
   * - ``cpr_top.gds``
     - whole block, with the tile's layout merged into its eight instances
     - --
     - ``make final-top`` (``build/cpr_top/final.gds``)
   * - ``cpr_tile.v``
     - routed tile netlist
     - --
     - ``make netlist-tile`` (``scripts/level_netlist.tcl``)
   * - ``cpr_top.v``
     - routed top netlist, with eight ``cpr_tile`` and eight
       ``fakeram7_64x256`` instances
     - --
     - ``make netlist-top`` (``scripts/level_netlist.tcl``)
   * - ``cpr_tile_SS.spef``, ``cpr_tile_TT.spef``, ``cpr_tile_FF.spef``
     - tile parasitics
     - one extraction
     - ``make netlist-tile``
   * - ``cpr_top_SS.spef``, ``cpr_top_TT.spef``, ``cpr_top_FF.spef``
     - top parasitics, up to the tile pins
     - one extraction
     - ``make netlist-top``
   * - ``cpr_tile.func.sdc``, ``cpr_tile.shift.sdc``
     - tile constraints, functional and scan shift mode
     - --
     - ``constraints/``
   * - ``cpr_top.func.sdc``, ``cpr_top.shift.sdc``
     - block constraints, functional and scan shift mode
     - --
     - ``constraints/``

``make handoff-eco1`` writes the views of release 1.1 into
``build/handoff_eco1/``, under the same file names. Release 1.1 is
commit 44d77cc, ECO 1 on release 1.0, and its layouts gave SIGNOFF PASS in
runs 29, 30 and 33 to 38 of the run table (recorded in
``runs/eco1.rst`` and ``runs/release_1_1.rst``). They come
from the ECO layouts (``build/cpr_tile_eco1/final.odb`` and
``build/cpr_top_eco1/final.odb``), which ECO 1's scripts make from
release 1.0's layouts above, and the Liberty views are written by
``make views-tile-eco1``. ``views/eco1/`` commits the ECO tile's abstract
and its SS and FF Liberty views, which sign-off of the ECO tile holds to
the ones just built. The ECO tile's abstract differs from release 1.0's
by the output pin ``est_out_mark`` on M5 at x = 62.46 um of the north
edge, between ``est_out_data[7]`` and ``sym_out_valid``, and by the wire
that reaches it. The top keeps its outline, pins and pin order. The figures
of ECO 1 are in ``runs/eco1.rst``.

.. list-table:: Views of each release
   :header-rows: 1
   :widths: 10 12 26 20 32

   * - Release
     - Commit
     - Written by
     - Folder
     - Committed copies
   * - 1.0
     - 51a11c7
     - ``make handoff``
     - ``build/handoff/``
     - ``views/cpr_tile.lef``, ``views/cpr_tile_ss.lib``,
       ``views/cpr_tile_ff.lib``
   * - 1.1
     - 44d77cc
     - ``make handoff-eco1`` (``make handoff`` runs it too)
     - ``build/handoff_eco1/``
     - ``views/eco1/cpr_tile.lef``, ``views/eco1/cpr_tile_ss.lib``,
       ``views/eco1/cpr_tile_ff.lib``
   * - 1.2 (1,200 MHz grade)
     - d9aa82f
     - ``make handoff-1200`` (``make handoff`` runs it too)
     - ``build/handoff_1200/``
     - ``views/grade1200/cpr_tile.lef``, ``views/grade1200/cpr_tile_ss.lib``,
       ``views/grade1200/cpr_tile_ff.lib``

The 1,200 MHz grade has views of its own, listed with the grade's other
notes in the section 1,200 MHz grade below.

The three folders hold the same file names, listed in the table above. A
release's top reads only its own tile: release 1.1's top is built and
taken through sign-off with the ECO tile's views, and release 1.2's with
the grade tile's.

The tile's views and netlist come from its final layout
(``build/cpr_tile/final.odb``). The top's final layout is that of its ECO
stage (``flow/cpr_top/eco.tcl``), and ``make final-top`` merges it with the
cell and tile layouts into ``build/cpr_top/final.gds``. The netlists leave
out fill, decap and tap cells, which have no logic. The ASAP7 kit has one
set of extraction rules, so the three SPEF files of a level are copies of
one extraction, named by corner for flows that read one file per corner.

The tile's abstract and its SS and FF Liberty views are also committed in
``views/``. The first line of each file names the make target that writes
it (``make views-tile``). The tile's sign-off configuration holds every
committed view to the one that its run has just built (the rebuilt check),
so the committed files are those of the released layout.

Each Liberty view is written by a timing run with only its own corner
loaded, so the fast view carries the fast clock-to-output and hides no
hold miss at a higher level. The views are made from the tile's
functional constraints without their port driving cells, because the top's
own cells drive the tile's pins.

The tile's abstract keeps the exact metal within 1 um of its edge and also
lists its via cuts within 0.2 um of the edge as obstructions, so that a
router reaching a tile pin keeps its own vias clear of the cuts under the
pin. Without them the top's router placed vias 24 nm from the tile's, which
breaks the V4 spacing rule.

The hand-off holds no abstract and no timing view of ``cpr_top`` itself.
Its outline, pins and supply are given below and drawn in its GDS. Time
it from its netlist and parasitics, with the tile's Liberty views under
the eight tile instances, as sign-off does, or flat with the tile's
netlist and parasitics under each instance, as ``make flat-timing`` does.
The kit has no layout of ``fakeram7_64x256``, so the top's GDS holds the
eight SRAM instances as empty cells of that name, and you must fill them
from your memory source before the chip is streamed out.

The SDC files count every port budget from the mean clock arrival at the
registers. They take that reference from ``set outside [at_mean_arrival
clk]``, which the files source from the sign-off command's
``/opt/signoff/sdc.tcl``. It gives ``-clock clk -reference_pin`` on the
register clock pin nearest the mean arrival at every corner, or
``-clock clk`` alone before the clock tree is built. Where that file is
not installed, give the external delays against such a register pin
yourself.

Placement and pins
------------------

The block's die is 490.428 by 260.280 um, an outline frozen with the RTL.
The views are made and checked with the block in R0, with symbols
entering on the west edge. If you mirror or turn the block, its pin sides
move with it, and so do the bump places under which the static drop below
was computed.

Inside the block, the tiles sit in two rows of four around a central
spine that carries the input feeders, the delay buffer and the unwrap.

=========== ============================ ===================== ===============================
Row         Instances, west to east      Orientation           Remark
=========== ============================ ===================== ===============================
north tiles ``u_tile7`` to ``u_tile4``   R180                  spine-facing edge to the south
north SRAMs ``u_column3``, ``u_column2`` bank A MY, bank B R0  for tiles 7 and 6, and 5 and 4
south SRAMs ``u_column0``, ``u_column1`` bank A MY, bank B R0  for tiles 0 and 1, and 2 and 3
south tiles ``u_tile0`` to ``u_tile3``   R0                    spine-facing edge to the north
=========== ============================ ===================== ===============================

The tiles stand at a pitch of 117.504 um, which leaves plain channels of
9.83 um between them. Each SRAM pair sits over the channel of its tile
pair, around a 24 um column of its write, read and select registers. The
channels and a 2 um halo around each SRAM are kept free of rows and
cells.

=========== ===== =================================================================
Edge        Layer Pins
=========== ===== =================================================================
west        M4    ``sym_in_data[0]`` to ``[511]``, ``sym_in_valid``, then
                  ``sym_in_data[512]`` to ``[1023]``, from south to north over the
                  core height
east        M4    ``sym_out_valid``, then ``sym_out_data[0]`` to ``[1023]``, from
                  south to north over the core height
north       M7    ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``, ``clk``,
                  ``rst_n``, ``cfg_out_valid``, ``cfg_out_ready``,
                  ``cfg_out_data``, from west to east, within 20 um of the middle
                  of the edge (x = 225.2 to 265.2 um)
south       M7    ``scan_in``, ``scan_en``, ``scan_out``, from west to east,
                  within 10 um of the middle of the edge (x = 235.2 to 255.2 um)
=========== ===== =================================================================

Bit 0 of every bus comes first. The south half of the west edge carries
the symbols of the south tile row (tiles 0 to 3) and the north half those
of the north row. ``sym_in_valid`` stands in the middle of the west edge,
between the two halves, because it enables the input registers of all
eight tiles. The configuration, clock and reset pins stand over the middle
of the spine.

The top routes its signals on M2 to M7 and its clock on M4 to M7. The tile
routes on M2 to M6, with its spine-facing pins on M5, its neighbor links
on M4 and its supply pins on M6. Route nothing of your own over the block.
M1 to M7 carry its cells, wires and M7 straps, and M8 and M9 carry its
supply mesh. Its pins lie on the die edge. Keep the M4 tracks in front of
the west and east pins and the M7 tracks in front of the north and south
pin groups free for the wires that reach them.

Supply
------

The block has one supply, VDD and VSS, with no switched or separate
domain. The grid is built by ``flow/cpr_top/pdn.tcl``, and its pins are
the M9 straps.

===== =========== ========= =============== ============================================
Layer Width (um)  Gap (um)  Pitch (um)      Use
===== =========== ========= =============== ============================================
M1-M2 0.018       --        one cell row    rails of the top's cell rows
M7    0.544       0.512     5.4 each rail   straps down to the rails, the tiles' M6
                                            pins and the SRAM grid
M8    1.6         1.6       12.8 each rail  mesh
M9    1.6         1.6       12.8 each rail  mesh and supply pins, north-running
===== =========== ========= =============== ============================================

The M7 straps start 2.7 um and the M8 and M9 straps 6.4 um from the core
edge. Over the SRAMs a grid of its own adds M5 straps (0.12 um, 2.7 um
pitch) across their M4 rails and M6 straps (0.288 um, 10.8 um pitch)
across those.

The supply comes from bumps 38.4 um apart on each rail, with VDD and VSS
in a checkerboard. The VDD bumps lie on a square grid through the middle
of the die and the VSS bumps on the same grid moved by half a pitch in
both directions. Each bump lands on the nearest M9 strap of its own net,
which gives 91 VDD and 72 VSS bumps. ``make power-sources`` writes their
feed points from the final layout into ``signoff/cpr_top.power.toml``
(a 16 um pad, with feed points 4 um apart along the strap). The static drop
below holds for these places. With another bump pattern, each bump must
still land on a strap of its own net, and you must check the drop again.

The specification allows 3% of static drop on each rail. Because the
drops of the two levels add, the tile has 1.0% and the top 2.0%, with
3.0 mW for each SRAM macro. The drop is computed at the power of the
steady part of the sustained workload of the testbench, at TT.

=============================== ================= =================
Figure (TT, sustained workload) cpr_tile          cpr_top
=============================== ================= =================
Static drop                     0.34%             1.64%
Share of the 3%                 1.0%              2.0%
Power                           18.98 mW          263.0 mW
=============================== ================= =================

Of the block's power, 201.9 mW is drawn by the tiles and SRAMs. The
top's sign-off counts each tile at 19.0 mW, its own run's power at
TT, and adds the specification's 3.0 mW to each SRAM macro.

Clock
-----

``clk`` is the only clock. The top's tree drives each tile's clock pin
ahead of the top's own registers by the tile's insertion delay, so that a
tile's registers and the top registers that they exchange data with are
clocked together. The figures below are those of ``make clock-report``,
which times the block flat with every tile's netlist and parasitics. An
arrival counts from the edge at the ``clk`` pin and lies midway between
the early and late arrival under the 5% derates.

=============================================== ======================== ========================
Figure (ps)                                     SS                       FF
=============================================== ======================== ========================
Top tree insertion, mean of 7,041 registers     365.0                    218.1
Latest top register                             399.1                    243.6
Skew across the top's registers                 48.7                     37.6
Buffers at the tile clock pins                  211.8 to 226.8           129.6 to 140.8
Tile insertion from that buffer                 153.4 to 155.7           89.1 to 90.1
Tile port registers against their top registers -2.9 to +15.6            -1.7 to +12.8
SRAM clock pins                                 120.1 to 273.5           86.8 to 169.4
SRAM lead on its driving registers              90.0 to 249.3            46.6 to 134.2
=============================================== ======================== ========================

Sign-off measures the skew of the top's tree as 44.7 ps, and finds
the registers on every port path within 12.4 ps of the mean arrival
at every corner, against its bar of 30 ps.

The SRAM clock pins are taken off the tree before it is built, or the
tree builder would give the SRAMs a tree of their own that reaches them
far from their registers. ``flow/cpr_top/cts.tcl`` then hangs each SRAM on
a buffer of its own (``BUFx12_ASAP7_75t_L``) beside a tree net, chosen so
that the SRAM's clock leads the mean arrival at the registers by at least
``sram_clock_lead`` (50 ps, set in ``flow/cpr_top/setup.tcl``) at the fast
corner. The macro needs 50 ps of input hold, and the lead covers it
without hold buffers on the address, data and enables. The lead is chosen
on the flow's own timing, so in the flat timing of the released layout
one macro (``u_column3.u_bank_a``) leads its driving registers by only
46.6 ps at FF. Its hold is still met: sign-off and flat timing time the
macro's hold on those paths, with at least +8.3 ps of slack.

Treat ``clk`` as a leaf of the DSP's clock tree with the insertion delay
above, so that the block's registers are clocked together with those of
the equalizer and the demapper. The port budgets count from the mean
arrival at the block's registers, not from the edge at the pin. Sign-off
assumed a ``BUFx2_ASAP7_75t_L`` driving the ``clk`` pin.

Port timing
-----------

Every data port is registered inside the block. An input budget is the
longest time from the mean clock arrival at the block's registers to the
data's arrival at the pin, so it holds your register's clock-to-output and
your wire. An output budget is the time that the block leaves between its
pin and your capturing register, setup included. The shortest external
delay is 0 in both directions. Your inputs must therefore not change
before the mean clock arrival, and the block holds its outputs until
after it. The timing carries 5% OCV, 27 ps of setup and 8 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 22 14

   * - Ports
     - Mode
     - Dir
     - Budget
     - Driver or load
     - Setup at SS, hold at FF
   * - ``sym_in_valid``, ``sym_in_data``
     - func
     - in
     - 355 ps
     - BUFx2_ASAP7_75t_L
     - +80.3 ps, +27.9 ps
   * - ``sym_out_valid``, ``sym_out_data``
     - func
     - out
     - 355 ps
     - 5 fF
     - +71.9 ps, +60.8 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - func
     - in
     - 490 ps
     - BUFx2_ASAP7_75t_L
     - +34.4 ps, +18.3 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - func
     - out
     - 490 ps
     - 10 fF
     - +144.8 ps, +65.5 ps
   * - ``scan_en``, ``scan_in``
     - func
     - in
     - 90 ps
     - BUFx2_ASAP7_75t_L
     - +318.8 ps, +34.9 ps
   * - ``scan_out``
     - func
     - out
     - 90 ps
     - 10 fF
     - +210.0 ps, +145.4 ps
   * - every port but ``clk`` and ``rst_n``
     - shift
     - in, out
     - 2.0 ns
     - BUFx2_ASAP7_75t_L, 10 fF
     - +7.41 ns, +18.3 ps
   * - ``rst_n``
     - both
     - in
     - 889 ps to the synchronizer
     - BUFx2_ASAP7_75t_L
     - not recorded
   * - ``clk``
     - both
     - in
     - none
     - BUFx2_ASAP7_75t_L
     - none

The budgets are the specification's: 355 ps for the equalizer and the
demapper, which must sit next to the block, 490 ps for the configuration
port, which has a far source, and 2.0 ns for every port in scan shift at
100 MHz. The scan ports carry no data in functional mode, so they get a
tenth of the period there. ``rst_n`` is asynchronous and reaches only the
reset synchronizer. It is bounded as a wire of at most one period from the
pin to the synchronizer's first stage and has no hold check.

The port figures are sign-off's, against the tile's Liberty views. Over
the whole block sign-off finds a worst setup slack of +34.4 ps at SS, on
``cfg_in_data[5]`` to the configuration response register, and a worst
hold slack of +12.5 ps at FF. Flat timing, with every tile's netlist and
parasitics, finds +17.7 ps of setup inside tile 2 and +8.3 ps of hold
inside tile 7.

Symbols
-------

Drive ``sym_in`` straight from the equalizer's output registers, and take
``sym_out`` into the demapper's input registers. There is no
backpressure: the demapper must take a word in every cycle in which
``sym_out_valid`` is high, exactly 35 cycles after the input word.

The equalizer's gain control must hold the constellation at the nominal
scale of 24 LSB per level (points at plus or minus 24 and 72). The ring
thresholds lie at the radii midway between the rings, so a scale error
``g`` keeps every noise-free symbol in its ring for ``0.88 < g < 1.17``.
The phase reference is linear in the amplitude, so a scale error also
scales the phase reading: a gain that is 5% high reads every phase 5%
high. Hold the scale within 5% of nominal. The thresholds can be moved
with the scale through ``THR_INNER`` and ``THR_OUTER``, but the gains of
the phase reference are fixed.

The output carries a gain of 127/128 (-0.07 dB), because the sine and
cosine are 8-bit values scaled by 127 and the rotation divides by 128.
Allow for it in the demapper's decision thresholds or in a gain
that follows. The output also has an ambiguity of a quarter turn, which
the demapper resolves with differential coding as for any fourth-power
estimate.

Configuration
-------------

The packet format, the registers and the order of requests are specified
in :doc:`the interface specification <interface>`, sections Configuration
packets, Registers and Order and outcome. A packet is a header word and,
for a write, one data word. A read is answered on ``cfg_out`` in the
cycle after its header is taken, and ``cfg_in_ready`` stays low until the
response is taken.

Write the staged registers in any order and then write 1 to ``COMMIT``.
The new settings apply from the first symbol word accepted after the
edge that takes the commit's data word, in every tile at once. Words
accepted up to that edge finish with the old settings. One symbol's
estimate therefore never mixes two configurations, except that the window
across tile 7 and tile 0 sums each neighbor's lanes with that neighbor's
own ``WINDOW``. A read of ``0x11`` to ``0x14``
returns the active set. ``STATUS`` bit 0 records that some output symbol
saturated since it was last cleared, which is a sign that the input scale
is too high.

Reset
-----

``rst_n`` may be asserted and released at any time, with the clock
running. The block synchronizes it in two stages and distributes it in
two more, and every flip-flop resets through its D input. When ``rst_n``
is sampled low at edge ``k``, every register that has a reset value takes
it at edge ``k+4``. A pulse is seen only if an edge samples it low. Keep
``rst_n`` low across at least two edges, because the synchronizer's first
stage may resolve either way at an edge where ``rst_n`` changes.

A reset drops the symbols in flight and a packet half received, withdraws
an offered response, and returns the configuration and status to their
reset values. The SRAM contents are kept but never reach an output. From
a reset edge on, ``sym_out_valid`` and ``cfg_out_valid`` are low, so
``sym_out_data`` and ``cfg_out_data`` are 0, and ``cfg_in_ready`` is low in
the cycle before every reset edge, so no word is accepted while the logic
behind the port is in reset. The four-state reset test (``make
fourstate``) starts the RTL and both netlists from an unknown state and
finds ``sym_out_valid``, ``cfg_in_ready``, ``cfg_out_valid`` and
``scan_out`` known from the first reset edge on.

When ``rst_n`` is first sampled high at edge ``k``, edge ``k+3`` is the last
reset edge, and both ``sym_in`` and ``cfg_in`` accept their first transfer
at edge ``k+4``. The output then follows the stream with the reset values
of every setting: a window of 24 symbols, the thresholds 3016 and 7896 and
an offset of 326. The unwrap starts from a phase of 0, and each tile's
coarse estimate from 0, as the next subsection describes.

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

From release 1.1 the block zeroes these words itself. Every word whose
estimate rests on a held coarse estimate leaves with ``sym_out_valid``
high and all 64 symbols at 0, which a soft-decision demapper reads as
erasures (the specification's section on held coarse estimates). The
other words after a reset have the estimates of a start with the correct
coarse estimate. The share of words zeroed after a reset is, for uniformly
random 16-QAM with ``sym_in_valid`` high in each of the first words:

======= ========= ========= ========= ===================================
WINDOW  Word 0    Word 1    Word 2    Word 1 zeroed without need
======= ========= ========= ========= ===================================
0       3.08e-2   4.01e-3   1.57e-5   3.89e-3
1       2.67e-3   2.45e-4   6.0e-8    0
2       3.50e-4   1.53e-5   2.3e-10   0
3       1.56e-5   6.0e-8    3.6e-15   0
======= ========= ========= ========= ===================================

Only at ``WINDOW`` 0 is a word zeroed without need: the word after one in
which tile 7 was held, although tile 0 took none of tile 7's lanes. The
figures are exact, from ``model/reset_settling.py`` as ECO 1 patches it,
which also finds that no affected word is missed. With release 1.1 you
need not ignore any word after a reset, but a run of zeroed words can
follow each reset, and the unwrap may start a quarter turn from where
it would have started without them, as it may after any reset.

Scan
----

Every flip-flop of the block is a scan flip-flop, and shift runs at
100 MHz. Hold ``scan_en`` high to shift: every flip-flop then takes its
scan input and every clock gate is open. Hold it low in functional mode,
where the constraints set it to 0. The reset synchronizer shifts like any
other flip-flop and resets nothing during shift, so a reset applied while
``scan_en`` is high takes effect only after ``scan_en`` falls.

The block has eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Chain
``n`` runs through a segment of the top's own flip-flops nearest tile
``n`` and then through the four chains of tile ``n`` in order, from its
``scan_in[0]`` to its ``scan_out[3]``. The tile's chains hold 873, 872,
872 and 870 flip-flops (3,487 in all), and each ends on a valid
flip-flop that has a reset value, so ``scan_out`` is known after a reset.

===== ======================== ==================== ================
Chain Top segment (flip-flops) Length (flip-flops)  Data at scan_out
===== ======================== ==================== ================
0     874                      4,361                inverted
1-7   881 each                 4,368 each           not inverted
===== ======================== ==================== ================

ECO 1 chains each of its new flip-flops in just ahead of a flip-flop of
release 1.0, so every chain still ends on the same flip-flop. In its
layouts the tile's chains hold 873, 872, 882 and 873 flip-flops (3,500),
and the top's own segments 874, 881, 885, 881, 881, 883, 881 and 882,
so top chain ``n`` holds its segment plus 3,500. The data at
``scan_out`` of chains 0 and 7 is not inverted, and that of chains 1 to
6 is.

ASAP7's scan flip-flops (``SDFH``) have an inverting output only, and each
one's ``QN`` feeds the next one's scan input, so every flip-flop inverts
the data that it passes on. A chain with an odd number of flip-flops and
inverters therefore delivers its data inverted. The scan shift test
(``make scan-top``, ``tests/scan/scan_shift.py``) traces every chain in the
routed netlists, reports its length and inversion, and shifts data through
all eight.

1,200 MHz grade
---------------

The 1,200 MHz grade is the same block with release 1.1's function, for a
part of up to 76.8 GBd. Clock it at 1.2 GHz (833 ps). Every port behaves
exactly as in release 1.1, cycle for cycle, and everything in the sections
above holds for the grade unless this section says otherwise. It is built
by ``make grade-layouts`` as the levels ``cpr_tile_1200`` and
``cpr_top_1200``, and is release 1.2, commit d9aa82f. The figures below
come from the grade's closing sign-off runs, which its release run
repeated, and from the project's checks on the same layouts
(``runs/grade_1200.rst``, ``runs/release_1_2.rst``).

Views
~~~~~

``make handoff-1200`` writes the grade's views into ``build/handoff_1200/``
under the file names of the table in Views. The constraints are the
grade's (``constraints/cpr_tile_1200.*.sdc`` and
``constraints/cpr_top_1200.*.sdc``), copied under the releases' names.
``views/grade1200/`` commits the grade tile's abstract and its SS and FF
Liberty views, which the grade tile's sign-off holds to the ones just
built, and the grade's top reads only the grade tile. The grade tile's
abstract lists the tile's via cuts as obstructions up to 1.2 um inside
its edge, as deep as its pin shapes reach, each grown by 12 nm on every
side; the released tiles' abstracts list the exact cuts within 0.2 um.
With the shallower list a top's router put V4 and V2 cuts closer to the
tile's own cuts at a pin than the deck allows (``runs/grade_1200.rst``,
run 10). Route to the grade tile with this abstract, or keep your cuts
near its pins at least 33 nm from the tile's V4 and V5 cuts, 45 nm from
its V6 cuts and 30 nm corner to corner from its V1 to V3 cuts, as the
deck's spacing rules ask.

Placement and pins
~~~~~~~~~~~~~~~~~~

Both outlines are those of release 1.1, and no pin of the top moved: all
2,107 pins stand where release 1.1's top has them (``scripts/pin_moves.py``
in ``make checks-top-1200``). The grade tile places its north pins in
release 1.1's order, with ``est_out_mark`` in the row between
``est_out_data[7]`` and ``sym_out_valid``, so 358 of its 695 pins sit up
to 0.576 um further along the north edge than in release 1.1's tile. The
link pins on the short edges are unchanged. Use the grade tile's abstract
with the grade's top only.

Clock
~~~~~

``clk`` runs at 833 ps. The top's tree reaches its 7,048 registers with a
mean insertion of 343.0 ps at SS and 210.8 ps at FF, and each tile's port
registers lie within 19.2 ps at SS and 8.8 ps at FF of the top registers
that they exchange data with (``runs/clock_arrival_1200.rst``, from
``make clock-report-1200``). Treat ``clk`` as in release 1.1.

Port timing
~~~~~~~~~~~

The block's port budgets are those of release 1.1: 355 ps for the symbol
ports, 490 ps for the configuration port and 2.0 ns for every port in scan
shift. The scan ends in functional mode get a tenth of the period (85 ps)
and ``rst_n`` is bounded at one period (833 ps). The tile's own budgets
keep their shares of the period (375 ps for the spine inputs and the
delayed symbols, 540 ps for the phase, 500 ps for the estimate, 375 ps for
the corrected symbols, 415 ps for the neighbor links). Flat timing with
every tile's netlist and parasitics finds +3.7 ps of setup at SS, on a
symbol output (``sym_out_data[964]``), and +9.6 ps of hold at FF, on a scan
path inside tile 2 (``make flat-timing-1200``).

Supply
~~~~~~

The supply grid, bumps and feed points are those of release 1.1
(``signoff/cpr_top_1200.power.toml``). Each SRAM macro is counted at
3.2 mW, the specification's 3.0 mW scaled to 1.2 GHz, and each tile at the
grade tile's own 20.6 mW. The power is that of the sustained workload run
at 833 ps, at TT.

=============================== ================= =================
Figure (TT, sustained workload) cpr_tile_1200     cpr_top_1200
=============================== ================= =================
Static drop                     0.36%             1.66%
Share of the 3%                 1.0%              2.0%
Power                           20.58 mW          288.2 mW
=============================== ================= =================

The block draws 9.6% more than release 1.1 (263.0 mW): 6.7% from the
clock rate, the rest from the larger netlists and the faster flavours.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The grade places SLVT cells where routed timing needed them: none in the
tile, and 899 of the top's 45,451 cells (1.98%), on the configuration read
and the symbol output paths. LVT and RVT make up the rest. The views and the
netlists name each cell's flavour.

Figures on the SRAM's typical view
----------------------------------

``fakeram7_64x256`` has only a typical Liberty view (0.70 V, 25 C) and no
layout in the kit. The constraints derate it by 10% each way at SS and
FF, and these figures rest on that view and are estimates:

* the setup and hold slack of every path to or from an SRAM, at SS and
  FF, in sign-off and in flat timing
* the SRAM clock arrival and lead, since the view gives the macro's clock
  pin load at both corners
* the block's power and static drop, which take the SRAM's power from the
  typical view and add 3.0 mW to each macro

The top's DRC sees nothing inside the SRAMs, because their cells are empty
in the GDS.
