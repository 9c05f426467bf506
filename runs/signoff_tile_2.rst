Tile sign-off after the stage rebalance
=======================================

Both runs were made by ``make signoff-tile SIGNOFF_FLAGS=--record`` in a
fresh clone, at 8 threads, on the RTL frozen at commit 63c5e83.

First run, commit 685c313
-------------------------

It failed one item::

    FAIL  electrical   18 of 19 items passed, 128 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: nbr_prev_coarse_in_valid

The placement stage buffers every port, but a later repair moved the load
of ``nbr_prev_coarse_in_valid`` onto the port net itself. Commit 7600737
marks every port net that runs to a single buffer as not to be touched
right after ``buffer_ports``.

Second run, commit 7600737
--------------------------

::

    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        30 of 30 items passed, 155 s
    PASS  drc          3 of 3 items passed, 752 s
    PASS  ir           2 of 2 items passed, 876 s
    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

================================ ================= =================
Figure                           685c313           7600737
================================ ================= =================
Synthesized cells, registers     22,415, 3,487     22,415, 3,487
Setup slack, func, SS            +26.0 ps          +21.5 ps
Hold slack, func, FF             +7.0 ps           +7.2 ps
Hold slack, shift, FF            +4.2 ps           +0.1 ps
Clock latency, skew (SS)         160 ps, 15 ps     161 ps, 14 ps
Port register skew (SS)          7.1 ps            6.8 ps
Utilization (sign-off)           63.7%             63.5%
Power (TT, workload)             19.0 mW           18.9 mW
Static drop                      0.37%             0.36%
DRC, router violations           0, 0              0, 0
Electrical                       1 port unbuffered clean
================================ ================= =================

The worst setup path runs in the rotator's product stage (edge 32). The
worst hold path is shift mode's, from ``nbr_next_fine_in_data[9]`` into the
fine window register, which the tile times against a minimum input delay
of 0. Across the channel the real link has 45 ps of hold margin in flat
timing, but the tile's own margin of 0.1 ps is the thinnest figure of the
run, and a change in layout could cost it.

The project's checks on the same layout: utilization 61.8% at placement
(target 62%), no SLVT cell, the floorplan and scan check, the scan shift
of all four chains, the four-state reset test and the stage table (spread
144.1 ps against 177.8 ps) all pass.
