R09: the reworked clock hooks, routed
=====================================

R09 ran the tree, routing and finish of commit 0eb5155 on R08's placement at eight threads. The tree hooks group ungated flops and macro clock pins in 100 um tiles behind one clkbuf_16, gather gates and groups into branches of at most eight within 350 um, drive each region from a buffer beside the mux with relays on long wires, upsize the clock muxes to mux2_8 and the gates to sdlclkp_4, split leaf nets over 150 um or 14 sinks (lockup latches included), and balance sinks after legalization. On the placed database they gave, at ss with estimated parasitics::

    [INFO FLW-0944] Sink balance: 3 express feeds, 156 clkbuf_2 ahead of branches, 686 ahead of gates and groups, target 3.227 ns.
    [INFO FLW-0941] Tree balance: 0 buffers on axi_clk, core_clk mean 3.177 ns, axi_clk mean 3.202 ns.
    [INFO RSZ-0032] Inserted 1133 hold buffers.

That is a worst sink of 3.33 ns and 0.29 ns of skew, against 4.14 ns and 0.61 ns for the committed hooks of 981cd38 on the same placement. Global route had no overflow, and detailed route ended at zero violations in 1 hour 37 minutes.

Our clock report on the routed database with its extracted SPEF::

    clock_report: pass insertion 3.459 ns max over 10609 sinks at u_fit/u_sum_wp/q[9]$_DFF_P_/CLK (limit 3.50)
    clock_report: FAIL skew 0.613 ns over 10595 ordinary flops, 2.846 to 3.459, mean 3.106 (limit 0.60)
    clock_report: pass core_clk mean 3.104 ns over 10354 flops, axi_clk mean 3.177 ns over 241 flops, apart -0.073 (limit 0.60)

Routing and extraction added 0.13 ns to the worst sink and 0.33 ns to skew. `signoff run --only slack,clocks,electrical` on R09 read setup -2.78 ns at ss (86 endpoints, the same fit paths as R08) and 8,538 slew and 19 capacitance misses at ss, and its clock checks passed: port-register skew and clock-pin slew, which R08 missed at 299 ps, are now within their limits.
