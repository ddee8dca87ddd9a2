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

The antenna check after routing still found 64 nets over the limit, in spite of the 30% margin at global routing, so the flow's own repair added 89 diodes and routed again to zero violations, then 2 more diodes in a second round. Fill, extraction and the GDS merge followed, 2 hours 46 minutes after synthesis started. On the routed database, signoff's timing group read::

    fail setup/func/ss_100C_1v60: -1.2026 ns (at least 0), u_fit/u_adder/u_save/q[15]$_DFF_P_/Q to u_fit/spread_negative$_DFFE_PP_/D; 117 of 21338 endpoints miss, by 51.39 ns in all
    fail slew/func/ss_100C_1v60: 8587 pins over; worst ANTENNA_2027/DIODE 7.073 ns (at most 0.5), u_fit/u_sum_wp/g_bank[0].u_gate/u_cell/GATE 7.073 ns (at most 0.5)
    fail port_skew/func/ss_100C_1v60/core_clk: 1.1342 ns (at most 0.5), u_rotacc/u_accum_q/addr0_q[3]$_DFF_P_/CLK at 3.673, mean 4.808; 13 of 79 port registers over
    fail slew/func/tt_025C_1v80: 411.79 ps (at most 150), scan_lockup_6_1431/GATE_N; 104 of 10595 pins over
    figures: period_ns=12 setup_slack_ns=-1.2026 hold_slack_ns=0.077852

Hold passes at every corner. The setup and slew misses sit on nets that antenna repair and routing loaded after the last repair, since the flow skips repair after global routing; they call for the ECO stage on the routed database. The port-skew and clock-slew misses belong to the stock tree. Antennas, placement, grid, routing, macros and power passed; IR drop, DRC and LVS had not reached a verdict when this record was written. Our idle-power script on the routed netlist with its extracted SPEF read idle 11.57 mW against 101.16 mW for the workload, 11.4%, within the 15% limit.

Our own checks, and the signoff groups run on R06's database after global routing (its netlist equals the routed one apart from the 91 diodes added later):

=================================== ================================================================
check                               result
=================================== ================================================================
signoff function                    pass, gatesim 22 of 22 on the synthesized and R06 netlists
signoff logic                       pass, structure after the allowances of commit 981cd38
scan_shift_sim.py (routed netlist)  pass, all 8 chains return their 1,548-bit pattern
hold_share.tcl (routed)             pass, 856 hold buffers, 0.90% of standard-cell area
idle_power.py                       pass, idle 8.97 mW, workload 92.57 mW, 9.7% (estimated RC)
check_chains.tcl (routed)           pass
check_floorplan.tcl (routed)        pass, utilization 48.0% on the 2,755 x 1,837 um core
clock_report.tcl (routed, SPEF)     fail, insertion 5.55 ns, skew 2.16 ns
=================================== ================================================================

A later deck run on R06's GDS (`signoff run --only decks`, three cores) passed DRC (3 of 3 items in 3,354 s, density not checked) and LVS (11 of 11 items in 1,647 s), with the SRAMs as the kit's black boxes. The hand-off script ran on R06's final database for the typical and fast corners (two minutes each) and wrote the abstract LEF, netlist, Liberty models, SPEF and SDCs. Its first run showed that the platform's configuration replaces RCX_RULES after config.mk is read, so the flow's own extraction had used the platform's pattern file; the kit's rules are now given on the ORFS command line.
