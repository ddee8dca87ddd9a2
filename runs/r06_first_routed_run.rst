R06: the first routed run
=========================

R06 took the frozen RTL (commit 41c027c, with the AXI response codes reset) from synthesis to GDS on the 2,755 x 1,837 um core, with the flow of commit a40ff52 and the clock-tree hooks of commit 97a31f8: the tree builder's own tree below the two clock muxes, which the hook holds below the clock pins, axi_clk balanced to core_clk at its root, and repair after the SDC is read again. Placement ran at four threads, and the tree and routing at twelve.

Placement matched R05: eight chains (1,440 or 1,441 flops in each core_clk chain, 230 in the axi_clk chain) with 276 lockup latches, and the setup repair before legalization met its own target::

    [INFO RSZ-0094] Found 188 endpoints with setup violations.
        final |       4 |      23 |        6 |      0 |     5 |    +0.0% |    0.000 |      -43.2 |        0.0 |      0 | ...

Tree and repair::

    [INFO FLW-0941] Tree balance: 11 buffers on axi_clk, core_clk mean 5.304 ns, axi_clk mean 5.274 ns.
        final |       7 |     120 |       25 |      0 |    28 |    +0.0% |   -0.246 |      -71.8 |       -0.2 |      1 | u_fit/spread_negative$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 856 hold buffers.

Our clock report on the tree database (ss, parasitics estimated from placement)::

    clock_report: FAIL insertion 5.930 ns max over 10609 sinks at u_host/u_axi/req_wdata[28]$_DFF_P_/CLK (limit 3.50)
    clock_report: FAIL skew 2.173 ns over 10595 ordinary flops, 3.758 to 5.930, mean 5.306 (limit 0.60)
    clock_report: pass core_clk mean 5.304 ns over 10354 flops, axi_clk mean 5.379 ns over 241 flops, apart -0.075 (limit 0.60)

Every macro clock pin came 0.82 to 1.55 ns ahead of the flops' mean, inside their span, with no offset scheduled. The stock tree balances gated and ungated branches coarsely and put up to a dozen buffer levels between the mux and a sink, so both insertion and skew are far over the specification. Run R07 tried our own distribution on the same placement.

Global routing needed 15 rip-up iterations and ended without overflow (``Total 2266774 578895 25.54% 0 / 0 / 0``), in 13 minutes with pin access. Antenna repair added 111 diodes and left no violation. After global routing the design holds 137,094 standard cells with 0.997 mm2 of area, which fixed the outline at RTL freeze (see the specification, section Size).

Detailed routing took the violations from 42,184 after the first pass to 111 after the eighth, where they stayed for two passes (met1 shorts and spacing), and to zero after the sixteenth, in 78 minutes at 12 threads::

    [INFO DRT-0199]   Number of violations = 42184.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 64 antenna violations.
    [INFO GRT-0015] Inserted 89 diodes.

The antenna check after routing still found 64 nets over the limit, in spite of the 30% margin at global routing, so the flow's own repair added 89 diodes and routed again to zero violations, then 2 more diodes in a second round. R06's fill, extraction and GDS were still running when this record was written, so none of the sign-off checks that need the routed layout (timing with extracted parasitics, routing, antennas, grid, IR drop, power, DRC, LVS) has run on it.

Checks run on R06's database after global routing (its netlist equals the routed one apart from the 91 diodes added later):

=================================== ================================================================
check                               result
=================================== ================================================================
signoff function                    pass, gatesim 22 of 22 on the synthesized and R06 netlists
signoff logic                       pass, structure after the allowances of commit 981cd38
scan_shift_sim.py                   pass, all 8 chains return their 1,548-bit pattern
hold_share.tcl                      pass, 856 hold buffers, 0.90% of standard-cell area
idle_power.py                       pass, idle 8.97 mW, workload 92.57 mW, 9.7% (estimated RC)
check_chains.tcl                    pass
check_floorplan.tcl                 pass, utilization 48.0% on the 2,755 x 1,837 um core
clock_report.tcl                    fail, insertion 5.94 ns, skew 2.18 ns (estimated RC)
=================================== ================================================================
