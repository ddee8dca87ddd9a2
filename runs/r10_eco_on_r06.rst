R10: first ECO stage on R06's routed database
=============================================

R10 ran `flow/eco.tcl` (target `make eco`) once on a copy of R06's routed database at four threads. The stage extracts both corners with the kit's rules, repairs slew and capacitance with a 10% margin and upsizes the drivers still over the limit, repairs setup with a 0.1 ns margin, legalizes only new and resized cells, and routes the changed nets again. Figures, in the stage's own report::

    Routed: 8590 slew and 19 capacitance violations
    Round 1 after setup repair (estimated) slow: setup WNS 0.086 ns TNS 0.00 ns, hold WNS 0.445 ns TNS 0.00 ns
    Round 1 after setup repair (estimated) fast: setup WNS 3.943 ns TNS 0.00 ns, hold WNS 0.073 ns TNS 0.00 ns
    Round 1 after setup repair (estimated): 355 slew and 4 capacitance violations
    Round 1: 804 cells added, 4904 resized, 194 moved, 6 removed
    Round 1: 16460 nets to route again

Before the ECO the stage's extraction read setup -1.204 ns at ss and hold +0.078 ns at ff, equal to sign-off's figures for R06 within 1 ps. The repair therefore closes setup on the estimates, but detailed routing did not converge. Pin access took 13 minutes and the first pass 29 minutes, and the violations went from 404,842 to 376,237 in three passes, mostly met2 shorts and spacing, before the router stopped with DRT-0206. Met2 wire length rose from 1.25 m to 1.6 m with the total unchanged. This suggests that the router laid every net again on its guides over the wires already in place, but it has not been shown. No eco database, GDS or sign-off run came from R10.

Next steps are fewer resized cells (4,904 is far more than a routed ECO should touch), destroying the wires of the changed nets only, and keeping every other wire fixed. The clock nets over the slew limit (the leaf buffers, clkbuf_4_6__f_clk and the core mux, 0.74 to 0.83 ns) belong to the tree and are left for the tree hooks.
