R04: setup repair at placement, first clock tree and global route
=================================================================

R04 took R03's resized database (RTL of commit 18a8256, width 13, 2,755 x 1,837 um core) and added a setup repair to the detailed-placement hook, ahead of legalization. R03's worst paths were mostly wire: the fit's sign register sat 3.5 ns of repeaters away from its adder, and the stage-6 twiddle outputs 2 ns away from their multiplier, because global placement is not timing-driven at this size. The repair rebuffered and sized them::

    [INFO RSZ-0094] Found 47 endpoints with setup violations.
        final |       6 |      35 |       15 |      0 |    14 |    +0.0% |    0.001 |      -91.2 |        0.0 |      0 | ...
    [INFO RSZ-0045] Inserted 15 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 35 instances: 35 up, 0 up match, 0 down, 0 VT

After legalization our own timing session (ss, estimated parasitics, ideal clocks, the committed func SDC) read WNS -0.15 ns and TNS -0.76 ns, all in ``u_fft/u_twiddle6/out_im``.

The clock tree step then ran with the flow's stock tree, the SDC read again after the tree so that port budgets follow it, and timing repair at a hold margin of 0.15 ns. It took 6 minutes. Setup after repair was -0.063 ns at one endpoint (``u_fft/u_twiddle6/out_re[11]``), and hold repair inserted 492 buffers (+0.7% area) for 1,556 endpoints.

Global routing stopped with overflow after 30 rip-up iterations::

    met3            653489        154029           23.57%             2 /  0 / 39
    Total          2267194        540327           23.83%             4 /  2 / 45
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing cell lay in the fit, at x 1,187 to 1,277 um and y 1,007 to 1,042 um, on its sum and adder buses. Cell area in 40 um bins reached 0.88 there, although the core is at 46% and the east third of the logic band was nearly empty: the placer met its target density of 0.50 on average and left dense clusters where wide buses meet. A timing session on the same database also showed the scan_en net with a 28 ns slew into its tile buffers, because the flow SDC held scan_en constant and repair skips constant nets.

Fixes for the next placement:

- ``PLACE_DENSITY`` 0.50 to 0.40, to spread the clusters.
- The flow now reads ``constraints/flow.sdc``, which sources the func SDC and frees scan_en and scan_mode (with a false path from both), so that their nets are buffered and the chains' shift paths get hold repair. Our placement check still reads the func SDC.

=============================== ============== ==============
figure                          R03            R04
=============================== ============== ==============
WNS at placement (ns)           -0.79          -0.15
TNS at placement (ns)           -15.26         -0.76
failing endpoints at placement  51             5
WNS after tree and repair (ns)  not run        -0.063
hold buffers                    not run        492
global route overflow           not run        45
=============================== ============== ==============

Global routing was then repeated twice on the same clock-tree database:

- With 100 rip-up iterations in place of 30 the overflow fell to one cell by iteration 40 and to none at the end (``Total 2267194 541142 23.87% 0 / 0 / 0``). The repair that follows global routing then stalled: ``repair_design`` passed 1,000 of 89,047 nets in 30 minutes, since each change is routed again incrementally. The flow now skips repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``), since timing is repaired after the tree and mended by ECO on the routed database.
- Without that repair, antenna repair inserted 1,039 and then 283 diodes and stopped on a clock net::

      [ERROR GRT-0183] Net clknet_0_u_fit\/u_sum_w\/g_bank\[0\].bank_clk: heap underflow during 3D maze routing.

  The net carried the tree's non-default rule. The global-route hook now clears the non-default rule from every net before routing (503 nets on this database).

R04 was stopped there, since R06 carries every fix. Not run: our own clock hook and skew schedule, detailed routing and GDS.
