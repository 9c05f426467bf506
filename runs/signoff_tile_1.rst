First sign-off of the tile
==========================

The first whole ``signoff run signoff/cpr_tile.toml`` ran on the tile built
by ``make final-tile`` from commit 2726933 (RTL of commit 9a6ca21), with
the final-stage scripts that commit bdac907 later landed. It took 13
minutes on the shared machine.

Every check that applies passed except ``record``, which failed because
``runs/signoff.csv`` held no row for the tile yet::

    PASS  slack        30 of 30 items passed, 146 s
    PASS  clocks       10 of 10 items passed, 458 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  ir           2 of 2 items passed, 775 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cpr_tile: run once with --record, and commit it
    SIGNOFF FAIL cpr_tile (not signed off): 26 passed; failed: record

================================ ==================================
Figure                           Value
================================ ==================================
Setup slack, func, SS            +25.1 ps
Hold slack, func, FF             +8.7 ps
Hold slack, shift, FF            +2.4 ps
Clock latency, skew (SS)         159 ps, 14 ps
Port register skew (SS)          6.7 ps (limit 30)
Utilization                      63.8%
Power (TT, workload)             18.7 mW
Static drop                      0.34% (limit 1.0%)
DRC, router violations           0, 0
Coverage (lines, branches)       100%, 100%
Mutants (all, control)           93%, 80%
================================ ==================================

The worst setup path runs inside the rotator, from a delayed symbol bit to
a product sum bit. The worst hold path in shift mode runs from a link input
into the fine window register. The stage table of the same layout
(``runs/stage_table.rst`` at commit c317bb1) then failed the 20% band,
which led to the rebalanced front end and link stages of commits b931f69
and 63c5e83 and the 520 ps phase budget.
