R08: make signoff from a clean checkout
=======================================

R08 is `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone of commit 58b7402 with an empty build folder: synthesis, the frozen outline (2,812 x 1,875 um core), the clock hooks of commit 981cd38, routing, GDS, the hand-off views, `signoff run --record` in both modes at ss, tt and ff, and our own checks. The flow took 2 hours 37 minutes (synthesis 5 minutes, placement 8, tree 5, global route 14, detailed route 2 hours 1 minute with three antenna rounds of 124, 6 and 1 diodes, finish 6). The sign-off run took 60 minutes, DRC being the longest check.

Verdict::

    SIGNOFF FAIL chitina_dcs (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

=============================== ================================================================================
check                           result on R08
=============================== ================================================================================
design, size, bench, coverage   pass (512 cycles per fit, 637 cycles fit latency, 99.5% lines, 98.4% branches)
mutants                         pass (30 of 30, 18 of 20 control)
equiv, structure, crossings     pass
rtl                             fail: 23 RTL registers without partner after synthesis merged equal registers
gatesim                         pass, 22 of 22
placement, grid, antenna        pass
routing, macros                 pass, 0 router violations
power, ir                       pass, 116.5 mW at tt, static drop 1.0 mV (0.06%)
drc, lvs                        pass (SRAMs are the kit's black boxes)
parasitics, corners, sdc        pass
slack                           open: setup -3.09 ns at ss, 108 of 21,339 endpoints; hold +0.046 ns at ff
clocks                          open: clock-pin slew 299 ps at tt (50 pins); port skew passes, 0.18 ns core_clk
electrical                      open: 8,364 slew and 19 capacitance misses at ss; scan_clk has no port buffer
=============================== ================================================================================

The worst setup paths run from the fit's 97-bit carry-save adder (u_fit/u_adder) into the enable of the clock gate of u_fit/u_sum_wkp and into u_fit/spread_negative. The tree's repair left -0.15 ns, and the wires and diodes of routing added the rest, since the flow does not repair after global routing. The slew misses are the nets that antenna repair loaded (up to 11.7 ns at a diode pin at ss). Excerpts of the worst paths of each mode and corner are in ``r08_worst_paths.rst``.

The rtl check failed on registers that synthesis merged (the window's stage and slot registers, two bits of the line unit's split, the gain products' low bits, and the registers behind fit_valid, s_axi_awready and s_axi_bresp[1]). R06 had failed it the same way. After these were listed under [[retimed]] in signoff/chitina_dcs.toml, `signoff run --only rtl` on R08's database passed 7 of 7 items in 501 s, with 247 of 31,644 compare points resting on the random runs.

Our own checks on R08::

    CHECK FLOORPLAN PASS
    CHECK CHAINS PASS
    SCAN SHIFT PASS
    clock_report: FAIL insertion 3.983 ns max over 10609 sinks at scan_lockup_2_85/GATE_N (limit 3.50)
    clock_report: FAIL skew 0.832 ns over 10595 ordinary flops, 3.151 to 3.983, mean 3.532 (limit 0.60)
    hold-share: PASS: 995 hold buffers, 9952.0 um2, 1.06% of 938086 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 14.801 mW, workload 101.075 mW, ratio 14.6% (limit 15%)
    four-state: PASS: 0 core_clk cycles with an unknown control output in 7898 checked after reset (limit 0)

`runs/signoff.csv` holds the figures that this run recorded.
