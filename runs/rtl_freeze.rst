RTL freeze
==========

The RTL is frozen at commit 63c5e83. From there on, a change to ``rtl/``
is made as an ECO: the frozen RTL and scripts stay as they are, and the
change is a patch in ``eco/`` that make applies to a copy, with a sign-off
configuration of its own.

The last two RTL changes before the freeze came from the stage table of
the routed tile (``runs/stage_table.rst``), whose 20% band the first
layout missed by 140 ps:

========= =============================================== ==================
Commit    Change                                          Stage delay (ps)
========= =============================================== ==================
b931f69   fold each symbol ahead of the tile's input       edge 3: 476 to 779
          registers
63c5e83   add the registered lane pairs into the own and   edge 8: 532 to 761,
          last-k sums in the late link stages              edge 19: 497 to 751
========= =============================================== ==================

At the freeze the bench passes all ten runs at both levels, and coverage
(100% of lines and branches) and mutants (93% of all and 80% of control
mutants caught, at the tile) pass in sign-off. CI runs coverage and
mutants at both levels on every landing.

After the freeze the bench grew, with the RTL unchanged. Commit 9298c0e
adds middle lanes at the sign decision's boundaries and zero-sum windows
after a reset in traffic to the bench cases, and commit 69b5789 adds the
tile port bench (``tests/ports/cpr_tile_ports_tb.sv``), which checks the
tile's interface rules at its own ports. With both, sign-off catches every
drawn tile mutant (30 of 30, and 20 of 20 in control logic). The port
bench also showed that the tile's estimate output takes the dropped
word's estimate at a reset edge, which ``doc/interface.rst`` now states.

What the freeze leaves open in the RTL: the first all-middle window after a
reset decides against a coarse estimate of 0 (finding D1 of the design
review).
