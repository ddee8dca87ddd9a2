R07: our own clock distribution on R06's placement
==================================================

R07 ran only the clock-tree step, on R06's placed database (the frozen RTL, 2,755 x 1,837 um core), with the hooks of commit 981cd38 at three threads. The pre-tree hook builds the levels above the clock gates itself: each gate moves to the middle of its flops, ungated flops and macro clock pins are grouped by 150 um tiles behind a clkbuf_2 that stands level with a gate, and a four-way clkbuf_16 distribution from each mux drives the gates and groups. The tree builder then buffers only the nets below them. After the tree, wide leaf nets are split and early gates get a pad buffer::

    [INFO FLW-0940] Clock tree core: 320 gates and groups below the distribution.
    [INFO FLW-0940] Clock tree axi: 14 gates and groups below the distribution.
    [INFO FLW-0945] Leaf split: 92 clock buffers added.
    [INFO FLW-0944] Sink balance: 8 gates or groups moved up, 448 clkbuf_2 added, target 3.841 ns.
    [INFO FLW-0941] Tree balance: 0 buffers on axi_clk, core_clk mean 3.794 ns, axi_clk mean 3.745 ns.
    [INFO RSZ-0032] Inserted 937 hold buffers.

Our clock report on the result (ss, parasitics estimated from placement)::

    clock_report: FAIL insertion 4.257 ns max over 10609 sinks at scan_lockup_6_1431/GATE_N (limit 3.50)
    clock_report: FAIL skew 0.644 ns over 10595 ordinary flops, 3.613 to 4.257, mean 3.802 (limit 0.60)
    clock_report: pass core_clk mean 3.801 ns over 10354 flops, axi_clk mean 3.821 ns over 241 flops, apart -0.020 (limit 0.60)

The fourteen macro clock pins lie within -0.08 to +0.11 ns of the flops' mean, with no offset scheduled.

=================================== =============== ===============
figure (ss, estimated parasitics)   R06 tree        R07 tree
=================================== =============== ===============
insertion, worst sink (ns)          5.93            4.26
skew among ordinary flops (ns)      2.17            0.64
core_clk and axi_clk means (ns)     5.30, 5.38      3.80, 3.82
setup WNS after repair (ns)         -0.246          -0.016
hold buffers                        856             937
tree step                           5 minutes       7 minutes
=================================== =============== ===============

The worst sink is now a lockup latch, whose GATE_N hangs on the launching flop's clock net. The typical path is the mux (0.31 ns), the trunk buffer (0.55 ns), two distribution levels (about 0.6 ns each), a leaf buffer (0.4 ns), the gate (0.37 ns) and two buffer levels below the gate (0.6 ns). Insertion therefore still misses the specification by 0.76 ns, and skew by 0.04 ns. The next steps are single-level clusters below the gates and fewer distribution levels, since the muxes sit 950 um north of the sinks' middle, on the north edge where the floorplan places the clock pins.

R07 was not routed in this session. The routed run of record is R06, with the earlier tree.
