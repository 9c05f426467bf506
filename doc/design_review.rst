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
       sums. The phase input, a port stage, takes a budget of 580 ps
       because its far register sits in the center channel.
     - ``scripts/stage_table.tcl`` on the routed tile, recorded in
       ``runs/stage_table.rst``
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
     - None yet. The integration notes give the words to ignore after a
       reset, two at the reset window, where word 0 is affected with
       probability 1.6e-5. The proposed fix holds ``sym_out_valid`` low
       for every word that the hold value reaches, so the latency stays
       35 cycles and the throughput 64 symbols a cycle apart from the
       dropped words. Each tile gets a flag, cleared by reset and set by
       its first valid window with a nonzero coarse sum, and at edge 16
       marks its estimate as held when the coarse sum is zero and the
       flag is clear. The mark travels with the estimate to edge 27 on
       one new tile output. At edge 28 the top drops a word when any of
       its eight estimates is held, or when tile 7's estimate of the
       previous valid word was, because tile 0's fine window adds tile
       7's vectors of that word. It clears the phase valid that it sends
       to the tiles, so the SRAM reads and the unwrap are unchanged. The
       cost is about 12 flip-flops and a few gates in each tile, one
       flip-flop and a 9-input OR in the top, and one tile pin. The top
       keeps its ports, but ``sym_out_valid`` no longer follows
       ``sym_in_valid`` exactly after a reset (0.035 words are dropped on
       average at ``WINDOW`` = 0 and 1.6e-5 at the reset window), so the
       interface rules, the model and the testbench change with it. In
       54,000 resets of the model (``model/reset_settling.py``) every
       estimate that differs from a start with the correct coarse
       estimate lies in a word that this rule drops. Marking the words on
       a new port instead would leave the same decision to the demapper,
       which already takes gaps in ``sym_out_valid``. Taking a neighbor's
       coarse estimate would need it at edge 16, where it is formed, and
       so add a stage. The fix changes the architecture and needs its own
       review.
     - ``test_constant_phase_quarter_turn[0]``, kept as an expected
       failure and listed as open
   * - D2
     - The rotator's sine and cosine have a scale of 127 and its result is
       divided by 128, so the output has a gain of 127/128 (-0.07 dB):
       the point (72, 72) leaves as (71, 71).
     - low
     - None. The demapper's thresholds absorb it, and the integration
       notes state it.
     - ``test_rotation_rounding_and_saturation``
