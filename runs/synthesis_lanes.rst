First synthesis and the lane count
==================================

The first synthesis of both levels ran at ``LANES = 8`` on the RTL of commit
9a6ca21 with the synthesis script of commit 30396b8 (``make synth-tile`` and
the top with the tile as a black box). Every register of the RTL is kept
under its own name, so the counts include the per-lane sine and cosine
copies.

=========== ========= ========= =========== ============= ==========
Level       Cells     Registers Area (um2)  Plan (cells)  Ceiling
=========== ========= ========= =========== ============= ==========
cpr_tile    22,019    3,455     3,001       26,000        52,000
cpr_top     15,554    6,979     14,721 [1]_ 14,000        28,000
Whole block 191,706                         222,000
=========== ========= ========= =========== ============= ==========

.. [1] Includes the eight SRAM macros (1,517 um2 each) and excludes the tiles.

``LANES`` stays at 8. Of the accepted values 6, 7 and 8, it gives the tile
count nearest to the plan's 26,000 cells (fewer lanes give fewer cells),
and it is the only value whose throughput meets the specification's 64
symbols a cycle. The tile is 15% under its estimate and the top 11% over
it. The counts were not broken down by unit. No function was added or
removed to move either count.

The top's later RTL (commit 9a6ca21) synthesizes to 15,682 cells and 7,041
registers, after the reset distribution gained per-region copies and the
collectors a copy of their load signal for each 16 symbols.
