R16: idle power and the clock structure
=======================================

Idle power was 17.6% of full load in R13 and 16.7% in R15, against the specification's 15%. The idle window (bench test ``idle``) starts 400 core_clk cycles after both resets are released, with the block configured, acquisition stopped and core_clk running, and the host reading a configuration register every 60 cycles. It lasts 2,048 cycles. The full-load window is 2,048 cycles of the sustained workload from its second fit, with three fits inside. Both are the specification's definitions (Clocking), and ``scripts/idle_power.py`` measures them at tt with the layout's parasitics.

Method
------

Each trial ran only the tree stage (``do-4_1_cts``, four threads) on R15's placed database, so every trial starts from the same placement. The trial's database was written as a netlist (physical-only cells removed) with the placement estimate of its parasitics (``estimate_parasitics -placement -spef_file``), and ``scripts/idle_power.py`` ran on them unchanged. A second timing session on the same idle activity summed ``sta::instance_power`` by clock cell class. On R15's own tree this estimate read 17.6%, and R15's routed layout read 16.7%, so the estimate at the tree stage runs about one point high.

Split by clock cell class (idle, tt, mW)::

    class                         R15 tree est.   R15 routed   T8b est.   T13 est. (f0e6708)  R16 routed (4610097)
    branch buffers                7.44 (109)      6.68         7.52       5.72 (85)           5.71 (86)
    ungated group buffers         2.92 (149)      2.94         2.92       2.49 (149)          2.51 (146)
    pads ahead of groups/branches 2.12 (611)      2.09         2.72       1.36 (295)          1.35 (289)
    region, relay, trunk, express 1.77            1.60         1.47       2.03                1.56
    clock gates                   0.56            0.56         0.56       0.56                0.56
    buffers below the gates       0.62            0.60         0.01       0.01                0.01
    flops (internal, leakage)     2.73            2.73         2.73       2.73                2.74
    standard cells in total       18.22           17.26        17.99      14.96               14.59
    share of full load            17.6%           16.7%        17.4%      14.9%               14.4%

Trials
------

The sink arrival column is the 97th percentile of all sinks before balancing (the target), from the hook's FLW-0947 line, with estimated parasitics at ss. R15's tree reached 3.418 ns of insertion once extracted from a target of 3.232 ns.

===== ================================================================== ============ ============ =====================================
trial change                                                             target (ns)  idle share   result
===== ================================================================== ============ ============ =====================================
T0    R15's tree (b006485)                                               3.232        17.6%        baseline
T1    branch buffers at their clusters, one region net from a stack      3.959        not run      33 regions of three branches, the mux drove 29 inputs
T2    as T1 with 450 fF stages                                           3.739        not run      always-on wire 17.5 pF against 26.9 pF, 0.5 ns slower
T3    regions on shared trunk lines from the mux                         3.984        not run      no line could be shared within 450 fF
T4    as T2 with 320 fF region nets and at most ten mux inputs           3.718        not run      too slow
T6    groups on a tree of their own with shared nets                     3.324        19.3%        its lines from the mux took 4.4 mW
T7    as T6 with the far lines off the trunks                            3.366        18.3%        rejected
T8b   R15's tree, pads behind the gates                                  3.232        17.4%        group pads dominate (716 cells)
T8a   as T8b with 200 um group tiles                                     3.215        17.1%        larger group nets, kept at 100 um
T9    groups join the nearest gate branch, delay cells as group pads     3.191        15.1%        a trimmed delay cell left a gate 0.75 ns early
T11   as T9, re-padding after trims, clkbuf_8 groups, joins within 300   3.196        14.9%        a pad behind a gate was not trimmed (name match)
T13   as T11, trim fixed, a clkbuf_4 first behind a gate (f0e6708)       3.196        14.9%        gates and groups -0.149 to +0.126 ns
===== ================================================================== ============ ============ =====================================

Diagnosis
---------

The branches are the first cost. Each of R15's 109 branch buffers stands in its region's stack beside the mux line and drives its own wire, up to 280 fF, to a cluster of gates and groups. Those wires never stop. Moving the branch buffers to their clusters and sharing one region net (T1 to T4) cut the always-on wire by a third, but each clkbuf_16 stage at ss takes 0.29 ns plus 1.03 ns per pF, and the shared nets were heavier and more numerous at the mux, so the target rose by 0.5 ns or more. The insertion limit of 3.5 ns leaves no room for that.

The pads are the second cost. R15 padded 611 times with clkbuf_2, mostly ahead of the ungated groups, since a group reaches its flops through one stage where a gate takes three, so its flops arrive 0.5 to 2.3 ns early (in R15, 2 to 9 pads a group, 0 to 2 a gate). A separate slow tree for the groups (T6, T7) spent more on its own lines from the mux than it saved.

The fix that kept the delay is to let a group ride the wire of the nearest gate branch. 112 of the 129 core_clk groups now join a gate branch within 300 um, which leaves 85 branches for 109, and the groups still arrive early, so nothing waits for them. Their pads are made of ``clkdlybuf4s50`` and ``clkdlybuf4s25`` cells with ``clkbuf_2`` for the remainder, at about half the switching energy of a clkbuf_2 chain of the same delay. Gates are padded behind the gate, where the pads stop with it. Groups of flops under 28 fF take a ``clkbuf_8``, which still passes 0.11 ns of slew at ss. The target fell from 3.232 to 3.196 ns.

Not done: a gate on the ungated groups. The spec keeps macro clock pins and their port registers ungated, and those flops (about 600, 2.7 mW with the rest of the flops' own power) are the main part of what is left. Clock wires with a wider spacing rule were not tried, since the global route hook removes non-default rules from clock nets, on which incremental routing in antenna repair had stopped with GRT-0183.

R16, the clean-checkout build of commit 4610097 (these hooks and the global route repair of the next record), read 14.4% on its routed layout (idle 14.59 mW, full load 101.12 mW), with 3.422 ns of insertion, 0.516 ns of skew and 1.17% hold buffers on the same run (``r16_release_build.rst``). The buffers below the gates fell from 0.60 mW in R15 to 0.01 mW, which was not traced to its cells.
