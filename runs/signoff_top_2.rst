Whole sign-off runs of the top
==============================

Both runs were made by ``make signoff-top SIGNOFF_FLAGS=--record`` in a
fresh clone at 8 threads, on a machine shared with other layout runs.

Run at commit 5d26cfb
---------------------

The layout's final stage took the routed database, before the ECO stage
existed. The run was stopped during DRC, after every other check had
reported, to free the machine for the next one::

    FAIL  structure    fail drivers: 8 nets with drivers that can fight: scan_out[0] ... scan_out[7]
    FAIL  crossings    fail other/rst_n: matches no crossing that an earlier entry has not taken
    FAIL  equiv        fail macros: 32 of 5408 macro inputs differ: u_tile7/scan_in[0] ...
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst remap40819/A 0.4775 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.003695 ns, cfg_in_data[2] to u_config.cfg_out_data[0]$_DFF_P_/D
    FAIL  lvs          fail gds/cells: u_tile4 (cpr_tile) is not at its place in the GDS ...
    FAIL  ir           fail drop/VDD: 2.0509 % (at most 2), 14.4 mV at rebuffer14939 (118.017, 66.96)

Each failure led to a fix:

================ ============================================================ ========
Check            Cause and fix                                                Commit
================ ============================================================ ========
structure        the stitch left the old tie-off buffer of each top scan      572c8e2
                 output under the port's name; it now drops the whole dead
                 tie-off
crossings        the shift-mode entry for rst_n matched nothing, since shift  572c8e2
                 mode is not searched; it was removed
equiv, rtl       the tiles' scan inputs, driven by the top's chains, are held e04b62d
                 at 0 with scan_en
lvs              the GDS merge left the four north tiles turned about their   1bc500e
                 placement point; it now moves each one onto its outline
slack,           the ECO stage on the routed top repairs setup, slew and      560c133
electrical       load before the final stage
================ ============================================================ ========

With the merge fix, ``--only lvs`` on the same layout passed. On this
layout the project's checks gave: scan shift of all eight chains, the
four-state reset test of the top, flat timing in both modes at both
corners and the clock arrival report all pass; the channel check fails
(10.26 um between tiles 1 and 2 and between tiles 6 and 5).

Run at commit 6318fcb
---------------------

The final stage now takes the ECO stage's database, and the tile was
rebuilt with its chains ending on valid flip-flops. The tile's own run at
the same commit gave SIGNOFF PASS. The top's run was stopped at landing,
before DRC and the recorded figures reported. What it reported::

    PASS  structure    6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/SS: 1 pins over; worst g_collector[2].word[58]$_DFF_P_/D 0.354 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 328 shorts: _07890_ to _07893_ to _07894_ to _07895_, net30702 to net33013 ...
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed

The static drop fell from 2.05% to 1.93% on VDD (13.5 mV) and 1.67% on
VSS against the top's share of 2.0%, with the M7 straps at 5.4 um and the
grid fed at the bump points.

The ECO stage fixed the setup miss of the configuration read path and
every slew pin but one, but its incremental routing left 328 shorts, which
the extraction of the project's own checks also refused (RCX-0577, 1,355
faults). The route-stage layout of commit 5d26cfb traced clean. Taking the
final layout from the route stage again, or rerouting the nets that the
ECO touched with their old wires destroyed, is the next step.
