R15: make signoff from a clean checkout of b006485
==================================================

R15 is `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone of commit b006485 with an empty build folder. It is the first routed run on the outline derived again in 8f42f2f (2,754 x 1,836 um core, 5,153,909 um2 die), with the hooks of R13.

On this machine the flow took 75 minutes: synthesis 3, placement 3, tree 4.5, global route 5.5 (7,071 diodes), detailed route 57 (24, 3 and then 0 violations in the last passes), finish 4. Sign-off took 38 minutes, DRC (2,309 s) the longest check, and the own checks 15.

Verdict::

    SIGNOFF OPEN chitina_dcs (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock reads not applicable because the clone has no locked limits beside it, and the limits file in signoff/ carries the outline goal, which passes (goals 3 of 3).

=============================== ==============================
figure                          R15 (b006485)
=============================== ==============================
setup at ss, sign-off           +0.460 ns
hold, sign-off (worst corner)   +0.044 ns
slew over 1.5 ns at ss          85 pins (worst ANTENNA_175/DIODE 1.688 ns)
capacitance over at ss          5 pins (worst u_fft/u_delay128/rdata1[22] Q, 217.1 fF against 194.1 fF)
cell area (sign-off)            0.8615 mm2
utilization, routed             46.5% (check_floorplan.tcl on 6_final.odb)
insertion at ss, extracted      3.418 ns (u_fit/u_sum_w/q[9])
skew among flops, extracted     0.562 ns (2.856 to 3.418)
SRAM input slew at ss           0.406 ns worst of 401
hold buffers                    787 (0.91% of cell area)
idle power share                16.7% (17.26 of 103.35 mW)
four-state, chains, scan shift  pass
=============================== ==============================

Every timing item passes at every corner and mode. The electrical misses sit on nets loaded by antenna diodes, which global routing placed after the last slew repair at the tree stage, and on two long flop outputs. Idle power and electrical are the open classes of this outline, and R15 is the baseline of their records (``r16_idle_power_tree.rst``, ``r16_release_build.rst``).
