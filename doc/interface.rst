Bandera-CPR interface
=====================

This page gives what you see at the ports and registers of ``cpr_top`` and
``cpr_tile``, cycle by cycle. Every port is sampled and driven at the rising
edge of ``clk``, and every output is driven by a register. The exception is
``scan_out``, which is 0 in the RTL and is driven by the last flip-flop of
each scan chain once the chains are stitched in layout. Edges are
numbered as in :doc:`specification`.

Top ports
---------

================ ===== ===== ====== ===============================================
Port             Dir   Width Edge   Function
================ ===== ===== ====== ===============================================
clk              in    1     north  core clock, 1.125 GHz
rst_n            in    1     north  reset, active low, asynchronous
sym_in_valid     in    1     west   64 symbols offered this cycle
sym_in_data      in    1024  west   symbol n at bits 16n+15:16n, I in the upper byte
sym_out_valid    out   1     east   64 corrected symbols this cycle
sym_out_data     out   1024  east   same format, 0 while sym_out_valid is low
cfg_in_valid     in    1     north  configuration word offered
cfg_in_ready     out   1     north  configuration word accepted when both are high
cfg_in_data      in    16    north  configuration word
cfg_out_valid    out   1     north  response word offered
cfg_out_ready    in    1     north  response word taken when both are high
cfg_out_data     out   16    north  response word, 0 while cfg_out_valid is low
scan_en          in    1     south  scan shift enable, 0 in functional mode
scan_in          in    8     south  scan chain inputs
scan_out         out   8     south  scan chain outputs
================ ===== ===== ====== ===============================================

Symbol stream
-------------

``sym_in`` has no backpressure. When ``sym_in_valid`` is high at edge ``e``
and the block is not in reset, the 64 symbols are accepted and their
corrected values appear on ``sym_out_data`` with ``sym_out_valid`` high in
the cycle after edge ``e + 34``, so a consumer samples them at edge
``e + 35``. Otherwise the word is dropped. ``sym_out_valid`` follows
``sym_in_valid`` exactly 35 cycles later, gaps included, except for words
lost to a reset. While ``sym_out_valid`` is low, ``sym_out_data`` is 0.

From release 1.1, a word whose estimate rests on a held coarse estimate
leaves with ``sym_out_valid`` high and all 64 symbols at 0. The
specification's section on held coarse estimates gives the rule. They
follow a reset until each tile has had a window with an inner or outer
symbol, so they do not end while no symbol falls in those rings. Release
1.0 sends them rotated against a coarse estimate of 0.

A gap of one or more cycles in ``sym_in_valid`` ends the estimation
window: the last tile before the gap and the first tile after it see no
neighbor across it.

Configuration packets
---------------------

A packet is one header word, followed by one data word for a write.
A word moves at an edge where ``cfg_in_valid`` and ``cfg_in_ready`` are
both high.

========== ======= =============================================
Bits       Field   Meaning
========== ======= =============================================
15         write   1 for a write, 0 for a read
14:8       --      ignored, send 0
7:0        address register address
========== ======= =============================================

A write's data word follows its header, in the next transfer on the port,
however many cycles later. A read's response is one word on ``cfg_out``,
offered in the cycle after the edge that accepted the header. It holds the
register's value just before that edge. It stays offered until
``cfg_out_ready`` is high. Writes have no response.

``cfg_in_ready`` is low while a response is offered, so a read is always
answered before the next word is taken, and it is high otherwise when the
block is out of reset. A packet can follow a write with no idle cycle.
After a read header no word moves until its response is taken, so a read
takes at least two cycles.
A read to an address that is not listed returns 0, and a write to one is
ignored, data word included.

Registers
---------

======= ============= ===== ====== ====== ===================================================
Address Name          Bits  Access Reset  Meaning
======= ============= ===== ====== ====== ===================================================
0x00    ID            15:0  RO     0x4350  block identifier
0x01    THR_INNER     15:0  RW     3016   staged: inner ring when I*I+Q*Q is below it
0x02    THR_OUTER     15:0  RW     7896   staged: outer ring when I*I+Q*Q is at or above it
0x03    OFFSET        9:0   RW     326    staged: middle-ring offset, 10-bit angle
0x04    WINDOW        1:0   RW     3      staged: neighbor lanes k = 0, 2, 4, 8 for 0 to 3
0x05    COMMIT        0     WO     --     1 copies the staged set into the active set
0x06    STATUS        0     RW1C   0      output saturation seen
0x06    STATUS        15:8  RO     8      lanes per tile
0x11    THR_INNER_ACT 15:0  RO     3016   active value
0x12    THR_OUTER_ACT 15:0  RO     7896   active value
0x13    OFFSET_ACT    9:0   RO     326    active value
0x14    WINDOW_ACT    1:0   RO     3      active value
======= ============= ===== ====== ====== ===================================================

Bits that are not listed read as 0 and ignore writes. ``COMMIT`` reads as 0.

Order and outcome
-----------------

Where two requests meet on one register or resource, the outcome is fixed:

* A write's data word is written at the edge that accepts it. A read
  accepted at a later edge sees the new value. A read cannot meet a write
  at one edge, because the port moves one word at a time.
* A commit takes effect at the edge that accepts its data word. The
  symbols accepted at that edge still use the old active set, and those
  accepted at any later edge use the new one, in every stage and tile.
  Symbols in flight finish with the set they were accepted with.
* A write to a staged register does not change the active set or any
  symbol until the next commit.
* ``STATUS`` bit 0 is set at the edge where the output port register takes
  a word in which the rotation of any symbol saturated, also when the word
  leaves as zeros because its estimate was held. A write of 1 to bit 0 clears it at
  the edge that accepts the data word. When a set and a clear meet at one
  edge, the set wins.
* A response that is not taken holds ``cfg_out`` and keeps ``cfg_in_ready``
  low. Nothing else waits for it: symbols keep flowing and saturation is
  still recorded.

Reset
-----

``rst_n`` is sampled at every edge. Let ``L(k)`` be its value at edge
``k``.

* At an edge ``j`` with ``L(j-4) = 0`` every register that has a reset
  value takes it: the symbols offered before that edge are dropped, symbols in
  flight are lost, a packet half received is dropped, a response offered
  is withdrawn, and the configuration and status return to their reset
  values.
* ``cfg_in_ready`` is low in the cycle before such an edge, so no word is
  accepted while the logic behind the port is in reset. It is high in the
  cycle before edge ``j`` when ``L(j-4) = 1`` and no response is offered.
* ``sym_out_valid`` and ``cfg_out_valid`` are low from a reset edge on
  until new traffic reaches them.

When ``rst_n`` rises so that ``L(k-1) = 0`` and ``L(k) = 1``, edge ``k+3``
is the last reset edge. At edge ``k+4`` both ``sym_in`` and ``cfg_in``
accept their first transfer: symbols offered with ``sym_in_valid`` in the
cycle before edge ``k+4`` leave at ``k+38``, and ``cfg_in_ready`` is high
in that cycle.

Tile ports
----------

The tile is instantiated eight times in the top, and its ports are reached
only through it. A tile port is sampled or driven by a register on its own
side. Edges are those of the top's stage table.

===================== ===== ===== ===== ==========================================
Port                  Dir   Width Side  Function
===================== ===== ===== ===== ==========================================
clk                   in    1     spine clock
rst_n                 in    1     spine synchronous reset from the top, active low
scan_en               in    1     spine scan shift enable
scan_in               in    4     spine scan chain inputs
scan_out              out   4     spine scan chain outputs
sym_in_valid          in    1     spine symbols for estimation, sampled at edge 3
sym_in_data           in    128   spine lane l at bits 16l+15:16l
cfg_thr_inner         in    16    spine active THR_INNER of this input cycle
cfg_thr_outer         in    16    spine active THR_OUTER of this input cycle
cfg_offset            in    10    spine active OFFSET of this input cycle
cfg_window            in    2     spine active WINDOW of this input cycle
est_out_valid         out   1     spine tile estimate, driven after edge 27
est_out_data          out   8     spine theta
est_out_mark          out   1     spine held mark of the estimate (release 1.1)
phase_in_valid        in    1     spine unwrapped phase, sampled at edge 30
phase_in_data         in    10    spine P
sym_dly_data          in    128   spine delayed symbols, sampled at edge 31
sym_out_valid         out   1     spine corrected symbols, driven after edge 33
sym_out_data          out   128   spine 0 while sym_out_valid is low
sym_out_sat           out   1     spine some lane saturated in this word
nbr_prev_coarse_early out   1+22  west  first-k coarse sum, driven after edge 7
nbr_prev_coarse_late  out   1+22  west  the same, one cycle later
nbr_next_coarse_late  out   1+22  east  last-k coarse sum, driven after edge 8
nbr_prev_coarse_in    in    1+22  west  previous tile's last-k coarse sum, sampled at edge 9
nbr_next_coarse_in    in    1+22  east  next tile's first-k coarse sum, sampled at edge 9
nbr_prev_fine_early   out   1+22  west  first-k fine sum, driven after edge 18
nbr_prev_fine_late    out   1+22  west  the same, one cycle later
nbr_next_fine_late    out   1+22  east  last-k fine sum, driven after edge 19
nbr_prev_fine_in      in    1+22  west  previous tile's last-k fine sum, sampled at edge 20
nbr_next_fine_in      in    1+22  east  next tile's first-k fine sum, sampled at edge 20
===================== ===== ===== ===== ==========================================

In the table, 1+22 means a ``_valid`` port and a ``_data[21:0]`` port.
The data holds the x component in bits 10:0 and the y component in bits
21:11, both two's complement, and is 0 while its valid bit is low.
``sym_out_sat`` is 0 while ``sym_out_valid`` is low. ``est_out_mark`` is
the tile's held mark for the word whose estimate ``est_out_valid`` offers:
it is 0 whenever ``est_out_valid`` is low and from the reset edge on, and
the top reads it with the estimate at edge 28. ``est_out_data`` has no
reset value and is unknown until the first estimate. It then holds the last
estimate while ``est_out_valid`` is low, except at a reset edge, where it
takes the estimate of a word that was in its last stage, and holds when
there is none. The top reads
it only with ``est_out_valid`` high. The tile
rotates the delayed symbols with the phase that arrives three cycles
before they leave: ``phase_in`` sampled at edge ``p`` and ``sym_dly_data``
sampled at edge ``p+1`` give ``sym_out`` after edge ``p+3``.

The top wires ``nbr_next_*_late`` of tile ``t`` to ``nbr_prev_*_in`` of tile
``t+1`` and ``nbr_prev_*_late`` of tile ``t+1`` to ``nbr_next_*_in`` of tile
``t``, for ``t`` from 0 to 6. Tile 0's ``nbr_prev_*_early`` feeds tile 7's
``nbr_next_*_in``, and tile 7's ``nbr_next_*_late`` feeds tile 0's
``nbr_prev_*_in`` through one spine register with a valid bit. Every tile
thus sees both neighbors' sums for the same symbols in the same cycle.

When the tile's ``rst_n`` is low at edge ``m``, its registers take their
reset values at edge ``m + 1``.
