First sign-off runs of the top
==============================

The first runs of the top were ``signoff run signoff/cpr_top.toml --only
timing,layout`` on layouts built between commits a75a151 and 316c7c8, with
flow changes that those commits then landed. They left out the decks and
the function checks. Each run named the next fix.

Run of 01:10
------------

::

    FAIL  routing   rules/Lef58EolKeepOut/M4: 1570 violations, _07171_ and inst:u_tile0 at 122.712 16.752 um
                    rules/Lef58EolKeepOut/M5: 5468 violations, _07042_ and inst:u_tile0 at 77.664 57.156 um
    FAIL  ir        drop/VDD 3.8704 % (at most 2), drop/VSS 2.6479 %
    FAIL  clocks    slew/func/TT 89.428 ps (at most 60), g_output[0].word[48]$_DFF_P_/CLK; 1 of 7041 pins over
    FAIL  sdc       scan_in[0..7], scan_out[0..7]: no [[timing.port]] gives their functional budget

The top's wires ended on the tiles' pins without the end-of-line keep-out
that the technology LEF asks around a pin, because the tile's abstract
gave each pin no wire of its own. Commit 316c7c8 writes each pin with the
wire that touches it. The drop came from the rails beside the SRAM halos,
which reached an M7 strap only 10.8 um away, and from feeding the grid
over every strap. Commit 5d26cfb halves the M7 pitch to 5.4 um and feeds
the M9 mesh only at bump points 51.2 um apart on each rail. Commit 8f5f349
gives the scan ports their functional budget.

Run of 01:58
------------

::

    FAIL  ir        drop/VDD 2.6979 % (at most 2), 18.9 mV at rebuffer21096 (137.43, 71.28)
    FAIL  slack     setup/func/SS -0.019626 ns, cfg_in_data[5] to u_config.cfg_out_data[0]$_DFF_P_/D

================================ ================ ================
Figure                           01:10            01:58
================================ ================ ================
Setup slack, func, SS            --               -19.6 ps
Hold slack, FF                   --               +5.6 ps
Router violations in sign-off    7,038            0
Static drop (VDD)                3.87%            2.70%
Clock skew, port register skew   --               54 ps, 38 ps
Power (TT, workload)             --               263 mW
================================ ================ ================

The worst setup path runs from a configuration input, with its 490 ps
budget, through the register file's read multiplexer into the response
register. The ECO stage of the top (commit 560c133 and later) repairs
setup, slew and load on the routed top before its final stage.
