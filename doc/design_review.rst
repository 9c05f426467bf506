Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's
own hazards. A second review of the plan added the cases S1 to S4. Each
row gives the failing case, its severity, the fix, and the test or run
that covers it. The test names refer to ``model/test_model.py`` and to the
runs of ``tb/cpr_top_tb.sv``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The middle-ring gain taken from the ring radius reads a constant 10
       degree error as 8.8 degrees, because the slope of ``b - a`` at a
       middle point is ``x + y`` = 4A.
     - high
     - Each ring's gain comes from the slope at its points (2A, 4A, 6A).
       The middle offset resets to 2 radians (326). The worst error left
       is measured by the model.
     - ``test_constant_phase_quarter_turn``, bench run ``ramp``
   * - R2
     - At A = 32 the outer points have a radius of 135.8 LSB and 46% of
       them clip before any noise.
     - medium
     - Nominal scale A = 24. Gains, thresholds and offset follow from it.
     - bench run ``noise``
   * - R3
     - Configuration copies gated by their write enable miss a reset in
       mid-traffic and keep old values.
     - high
     - Every clock gate in front of a register with a reset value takes
       the reset into its enable. Valid bits are on ungated clocks.
     - bench run ``reset``
   * - R4
     - An asynchronous reset from the synchronizer would clear registers
       while 0 shifts through it in scan mode.
     - high
     - Every flip-flop resets through D, so during shift the
       synchronizer acts on nothing.
     - scan shift simulation of the routed netlists, ``make scan-tile``
       and ``make scan-top``
   * - R5
     - A window with no inner or outer symbol gives the arctangent a zero
       sum, which put one tile 44 degrees off.
     - high
     - A zero coarse sum keeps the tile's last coarse estimate. A zero
       fine sum uses the coarse estimate.
     - ``test_all_middle_window_keeps_last_coarse``,
       ``test_no_middle_symbol_uses_coarse``, bench run ``empty``
   * - R6
     - With a gap in ``sym_in_valid`` tile 7 used tile 0's partial sum of
       the wrong cycle, and tile 0's first window after a reset a stale
       spine register.
     - medium
     - Every partial-sum link carries a valid bit, the spine register
       included. An invalid neighbor adds zero.
     - bench runs ``gaps`` and ``reset``
   * - R7
     - With 6 lanes, a window extension of 8 lanes would reach two tiles
       away.
     - medium
     - The largest extension is one whole neighbor, ``LANES + 2k``.
     - bench run ``windows``
   * - R8
     - About 1,200 wires run east at any cut of the spine, and a 26 um
       center channel has 962 M4 and M6 tracks.
     - high
     - Center channel about 50 um, top about 490 by 255 um.
     - global route of the top: no overflow at commit 6318fcb, with its
       congestion map (of commit 5d26cfb) in ``runs/cpr_top_congestion.png``
   * - R9
     - A sine or cosine register shared by two lanes drives 32 loads
       against the fanout limit of 24.
     - medium
     - One register copy per lane, kept through synthesis.
     - sign-off's electrical check of the tile, the cloning record
   * - R10
     - Three arctangent iterations do not fit in a stage, and four stages
       of two hold 7 iterations, more than 1 LSB of error.
     - medium
     - Five stages, 9 iterations, latency 35 of 39.
     - ``test_arctangent_worst_error``, placed timing of the tile

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``p = sigma*(a - b)`` the outer point (72, 72) received at +5
       degrees reads -20 degrees of ``4*phi``, so the rotator doubles the
       error. A model from the same equations agrees bit for bit.
     - high
     - ``p = sigma*(b - a)``. A test rotates an ideal constellation by a
       known angle and checks that the output decides to the nominal
       points, which does not depend on the model's arithmetic.
     - ``test_phase_reference_sign``,
       ``test_constant_phase_quarter_turn``
   * - S2
     - The fine window added residuals measured from different coarse
       angles: a tile that kept a wrong coarse estimate of 24 degrees
       beside neighbors at 0 ended at 12 degrees.
     - high
     - The fine angle is absolute, ``f = phi4 - s*OFFSET``, and the fine
       estimate is the arctangent of the fine sum (or the coarse estimate
       when that sum is zero). This equals adding the sender's coarse
       angle back and subtracting the receiver's own.
     - ``test_fine_window_mixes_coarse_angles``
   * - S3
     - Neighbor capture and copy stages hold almost no logic while an
       arctangent stage holds two iterations, so the longest and shortest
       stages cannot come within 178 ps (20% of the period).
     - medium
     - The unfold of each arctangent moves into the following stage with
       the decision or estimate logic. The fold of each symbol moves
       ahead of the tile's input registers. The late link stages add the
       lane pairs registered at the early stage into the own and last-k
       sums. The port stages still fall short when timed from the far
       register (finding D3).
     - ``make stage-table``, recorded in ``runs/stage_table.rst``
   * - S4
     - The plan did not say which symbols a configuration change applies
       to, so a window change mixed two settings over about 704 symbols.
     - medium
     - Writes go to a staged set, and ``COMMIT`` copies it to the active
       set at one edge. The active set travels with every input cycle to
       the stage that uses it.
     - bench run ``config``

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first window after a reset that holds only middle symbols
       takes the hold value 0 as its coarse estimate. At a carrier phase
       of 24 degrees with an 8-symbol window (``WINDOW`` = 0) one tile
       decided half of its middle symbols against 0, took an estimate of
       19 units against 68, and its symbols left up to 23 LSB from any
       point. It ends with that tile's first window that has an inner or
       outer symbol.
     - low
     - Release 1.0 keeps it, and the integration notes give the words to
       ignore after a reset. ECO 1 (release 1.1) closes it: each tile
       marks a held estimate on a new output, and the top sends every
       word that such an estimate reaches as zeros, with
       ``sym_out_valid`` unchanged. Dropping the words, as first proposed
       here, was replaced after finding E4 below. The rule is in the
       specification's section on held coarse estimates, and the ECO
       plan's review is the next section.
     - ``test_constant_phase_quarter_turn[0]``, an expected failure on
       release 1.0's model, passing on ECO 1's; the ECO's bench case
       ``held``
   * - D2
     - The rotator's sine and cosine have a scale of 127 and its result is
       divided by 128, so the output has a gain of 127/128 (-0.07 dB):
       the point (72, 72) leaves as (71, 71).
     - low
     - None. The demapper's thresholds absorb it, and the integration
       notes state it.
     - ``test_rotation_rounding_and_saturation``
   * - D3
     - The stage table counted a port's budget as the part of a port
       stage outside the tile, so a budget and not a routed delay set
       those stages. Timed from the launching register in the top or the
       neighboring tile, the phase input stage (edge 30) of release 1.0
       is 517.4 ps against 807.5 ps at edge 15, a spread of 290.1 ps
       against the band of 177.8 ps.
     - medium
     - Port stages are timed in the flat top, register to register over
       all eight tiles, and no budget enters the table. Each budget keeps
       its value with the reason of its far end. Releases 1.0, 1.1 and
       1.2 miss the band at edge 30, and ``signoff/pending`` lists each
       miss with its figure.
     - ``make stage-table``, ``make stage-table-eco1`` and ``make
       stage-table-1200``, recorded in ``runs/stage_table*.rst`` and
       ``runs/stage_band.rst``

ECO 1 plan review
-----------------

The plan of ECO 1 was first reviewed with the fix that the D1 row
proposed, which drops the affected words (E1 to E4). The final plan, which
zeroes them, was reviewed again by working cases through the
specification and the plan alone (E5 to E9). No finding changed the rule.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The tiles register their marks at edge 27 with the estimate. A
       single top flip-flop that samples the OR of the marks at edge 29
       sees the next word's marks, so word 0 (tile 3 held, its estimate
       19 against 68 at 24 degrees) leaves uncorrected and every action
       lands one word early.
     - medium
     - The top registers the OR of the eight marks and of tile 7's mark
       of the last cycle at edge 28 and carries it with the word to the
       collectors at edge 34.
     - bench case ``held``, words 0 to 2 back to back with one tile held
       in word 0 only
   * - E2
     - The term for tile 7's mark of the previous word also acts when
       tile 0's window took nothing from tile 7 (``WINDOW`` 0, or the
       first word after a gap), so a good word is zeroed. At ``WINDOW`` 0
       this is about 2^-8 of the second words after a reset.
     - low
     - The top takes tile 7's mark at every edge, so a gap or a reset
       leaves the term 0. At ``WINDOW`` 0 it over-marks, and the
       specification and integration notes state the rate.
     - model tests of the rule; bench case ``held`` at ``WINDOW`` 0 with
       tile 7 held in word 0, and with a gap after it
   * - E3
     - The stage table maps every tile register to a stage by name and
       stops on a register in no stage, so new mark registers fail a
       hand-off deliverable.
     - low
     - ``scripts/stage_table.tcl`` maps ``hold_loaded`` to edge 16 and
       ``mark_line[S]`` to edge S.
     - the stage table of the routed ECO tile
   * - E4
     - Dropping a word leaves ``sym_out_valid`` different in the X and Y
       blocks for the same input, since each drops by its own data, so
       the demapper's two streams lose word alignment after a reset.
     - medium
     - ``sym_out_valid`` stays a copy of ``sym_in_valid`` and the
       affected words leave as zeros.
     - the bench's check, in every case, that ``sym_out_valid`` equals
       the accepted ``sym_in_valid`` 35 cycles earlier
   * - E5
     - A term added to a collector's load enable that holds the
       collector's data would send, for word 0 after a reset, the word
       that the collector took before the reset, with ``sym_out_valid``
       high.
     - medium
     - None needed in the design: the per-lane load flag selects zeros
       at the output register, as after a reset, and the saturation flag
       is collected apart from it. The specification now says so.
     - bench case ``held``: a zeroed word right after a reset, and a
       saturating lane in a zeroed word with a ``STATUS`` read
   * - E6
     - A bench written from the released documents expects a held word
       to be rotated, and has no definition of the mark or its port.
     - medium
     - The specification and the interface carry the rule, the held
       definition, ``est_out_mark`` and the ``STATUS`` outcome before
       the bench was written.
     - the ECO's bench, written from them
   * - E7
     - One mark net feeding all 64 per-lane load flags exceeds the fanout
       limit of 24.
     - low
     - One mask gate behind each of the collectors' eight load gates,
       each fed by its own buffer of the mark, so that no mark net has
       more than nine pins.
     - sign-off's electrical check of the ECO top
   * - E8
     - No case tests the second term at a gap or at a ``WINDOW`` commit:
       a top register that kept the last valid mark would pass.
     - low
     - Cases for a gap after a word with tile 7 held, and for commits
       from 3 to 0 and from 0 to 3 between such a word and the next.
     - bench case ``held``
   * - E9
     - The plan gave 18 degrees as the phase beyond which a held decision
       is wrong. The decision boundary lies 186 units of ``4*phi`` from
       each offset, 16.3 degrees: at 16.9 degrees a middle lane reads
       518 against a coarse estimate of 0 and takes the wrong sign.
     - low
     - The specification gives 16.3 degrees, and the bench cases use
       carrier phases of 24 and 30 degrees.
     - bench case ``held``

Speed grade plan review
-----------------------

The plan of the 1,200 MHz grade was reviewed twice by working cases
through the requirements, the specification and the plan alone. The first
review found G1 to G4 in a plan at 1.25 GHz (800 ps) with the port budgets
scaled to 40% and 55% of the period, and the plan was moved to 1.2 GHz
with the specification's budgets before any limit was written. The final
plan, the specification's section "Speed grade 1200", was reviewed again
before any RTL change (G5 to G12).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 800 ps, with about 64 ps of setup, uncertainty and skew a stage,
       21 of the tile's 29 stages of release 1.1 fail, 772 ps in all,
       against about 215 ps held in the short stages. Stage 15 (807.5 ps)
       would need 55% of its path in SLVT, and the lane stages about as
       many SLVT cells as the cap allows.
     - high
     - The grade runs at 833 ps, where 14 stages of release 1.1's routed
       tile are short by 1 to 39 ps. A trial reports per stage the failing
       paths, their RVT cells and the SLVT cells they need, and LVT
       replaces RVT on failing paths before any SLVT.
     - the trial in ``runs/grade_1200.rst`` and the SLVT share at every
       saved stage
   * - G2
     - The tile outline leaves about 12 um2 at 62%. A second sine and
       cosine copy a lane (128 flip-flops, about 37 um2) gives 62.4%, and
       carry-save balancing of stage 32 into 31 (288 flip-flops, about
       84 um2) 63.2%.
     - high
     - Flavour changes, which keep the footprint, are the main lever. A
       register that a change adds is paid for with area recovered in the
       same tile and recorded like a clone.
     - the utilization check at placement and the cloning record
   * - G3
     - Scaling the port budgets with the period assumes that the far
       configuration source gets faster. With 490 ps kept at 800 ps the
       configuration read arrives at 783 ps against 721 ps required, and
       with a scaled 441 ps it would sign off and fail in the chip by up
       to 49 ps.
     - high
     - The symbol and configuration ports keep 355 ps and 490 ps. The
       configuration read and ``sym_in_valid`` are closed inside their
       cycle.
     - sign-off's port budgets of ``cpr_top_1200`` and the top's
       failing path classes in ``runs/grade_1200.rst``
   * - G4
     - Moving the signed offset subtraction from stage 16 to 17 lets the
       word that is in stage 16 when the offset copy changes use the new
       offset, so 8 to 24 symbols of one output word differ from the
       model.
     - medium
     - A moved operation that reads a configuration copy takes a copy
       delayed by the same number of cycles, in the same change.
     - ``make grade-config-case``, which commits each field in
       mid-traffic and compares every output of both RTLs on every edge
   * - G5
     - The area of a netlist synthesized for 833 ps, and the sizing,
       buffering and hold buffers of layout repair, were not budgeted. A
       1% larger netlist gives 62.45% and 2% gives 63.1% in the 5,581 um2
       core.
     - high
     - Utilization is measured at every placement against release
       1.0's tile and held to the check's band of 59% to 65% of the core
       rows. Synthesis for 833 ps gave 3,116 um2 against 3,058 um2 for
       the same sources at 889 ps. The grade's tile placed at 61.5% at
       global placement and 63.3% after repair, against 60.8% and 61.8%,
       and routed at 64.9% against 63.5%, so the grade spends about
       75 um2 more than the reserve of the plan, inside the band.
     - ``make checks-tile-1200`` (utilization at placement) and the
       utilization rows of ``runs/grade_1200.rst``
   * - G6
     - The plan places ``sym_in_valid`` at the south-west corner and
       moves it nearer the middle of the west edge, while the
       specification has it in the middle already and keeps the pins.
     - medium
     - In release 1.1's layout the pin stands at y = 130.14 um, the
       middle of the 260.28 um west edge, so there is nothing to move. Its
       paths to the input clock gates, 4.5 ps short behind the clock
       tree, were closed by the routing stage's repair, and the top's
       pins keep their places.
     - the routed top's failing path classes and sign-off's port budgets
       of ``cpr_top_1200``
   * - G7
     - If the testbench clocks the power workload at 889 ps, the
       activity per unit of time is 0.937 of the grade's, and the top's
       drop reads about 1.64% in place of 1.75%.
     - medium
     - The grade's power workload runs the testbench with
       ``+period_ns=0.833``.
     - the grade's sign-off power and IR checks, whose workload names
       the period
   * - G8
     - Balancing across the lane stages 31 to 33 multiplies every moved
       bit by eight lanes: carry-save terms across 32 and 33 add 272
       flip-flops, about 80 um2 against the 12 um2 left. Moving the sine
       table into stage 30 leaves it 229 ps behind the ``phase_in``
       budget.
     - medium
     - Balancing is used only at single-width cuts (stages 15 to 17),
       and the lane stages close by flavour. No balancing was needed.
     - the utilization check and the cloning record
   * - G9
     - The SLVT cap was quoted as about 6,270 in the plan and about 6,600
       in the specification. A tile with 6,500 SLVT cells among 22,415
       would be 29%.
     - low
     - The cap is 28% of the level's logic cells as ``scripts/check_slvt.py``
       counts them in the layout, computed by the script.
     - ``make checks-tile-1200`` and ``make checks-top-1200``
   * - G10
     - The stage band was given as 167 ps, where 20% of 833 ps is
       166.6 ps, so a spread of 166.8 ps would pass.
     - low
     - The band is 166.6 ps, which the stage table computes from the
       period of the constraints.
     - ``make stage-table-1200``
   * - G11
     - To gain 4.83% on a stage with LVT 23% faster, 21% of its delay
       must sit in RVT cells, not the fifth that the plan gave.
     - low
     - The specification gives 21%. No routed stage of the tile fell
       short, so no stage needed the share.
     - the trial's per-stage table and the stage table of the routed
       tile (``runs/stage_table_1200.rst``)
   * - G12
     - The top holds 1.1 um between the north tile row and the north
       edge, and cells only in the 15.12 um end strips, so the
       configuration decode cannot be placed beside the north pins.
     - low
     - The configuration read is closed by flavour changes on its path,
       where the decode stands now. A region for it is needed only if
       those fail.
     - the routed top's failing path classes

The grade's first release run found one more fault, which neither review
had named. It is listed here with the same columns, as G13.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G13
     - The tile's abstract gives each pin the tile's wire that touches it
       but lists the tile's via cuts only within 0.2 um of the edge. The
       grade top's router put a V4 cut on a pin shape 24 nm from the
       tile's V4 0.25 um inside the edge (the deck wants 33 nm), once at
       ``u_tile2`` and once at ``u_tile4``, and two V2 cuts 25 nm corner
       to corner from listed tile cuts, which its own 18 nm spacing
       allows. One further DRC draw of the release run reached one of
       them.
     - high
     - The grade tile's abstract lists the tile's cuts as deep as its pin
       shapes reach (1.2 um) and grows each by 12 nm. The rebuilt top's
       nearest cut to a tile cut is 40 nm apart.
     - ``make edge-cuts-1200`` (``runs/grade_1200.rst``, run 10), and
       sign-off's DRC draws of seeds 2 and 3 on the rebuilt top in the
       release run (``runs/release_1_2.rst``)
