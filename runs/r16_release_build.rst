R16: make signoff from a clean checkout of 4610097
==================================================

R16 is `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone of commit 4610097 with an empty build folder. Against R15 it carries the clock hooks of f0e6708 (``r16_idle_power_tree.rst``), the repair of slew and capacitance at global route with the antenna diodes in place, and assertions that wait for a first reset (RTL assertion lines only, so synthesis is unchanged in function).

The flow took 1 hour 56 minutes on a machine shared with two other runs: synthesis 4 minutes, placement 3.5, tree 4.5 (target 3.279 ns, 593 pads, 3 express feeds), global route 8 (6,330 diodes, then 37 nets buffered and their diodes repaired), detailed route 77 (a second round after 95 diodes), finish 5.

Sign-off took 46 minutes, DRC (2,435 s) the longest check. Verdict::

    SIGNOFF OPEN chitina_dcs (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=============================== ============================== ==============================
figure                          R15 (b006485)                  R16 (4610097)
=============================== ============================== ==============================
setup at ss, sign-off           +0.460 ns                      +0.448 ns
hold, sign-off (worst corner)   +0.044 ns                      +0.074 ns (ff, both modes)
slew over 1.5 ns at ss          85 pins                        81 pins (worst u_fft/u_stage2/_0732_/A 1.631 ns)
capacitance over at ss          5 pins                         7 pins (worst u_fft/u_rotate2/_1562_/Y 227.5 fF against 209.7 fF)
capacitance over at tt and ff   none                           u_fft/u_twiddle/u_macro/dout1[1], 35.1 fF against 27.56 fF
insertion at ss, extracted      3.418 ns                       3.422 ns (u_fit/u_divide_offset/u_result/q[25])
skew among flops, extracted     0.562 ns                       0.516 ns (2.906 to 3.422)
hold buffers                    787 (0.91%)                    1,010 (1.17%)
idle power share                16.7% (17.26 of 103.35 mW)     14.4% (14.59 of 101.12 mW)
=============================== ============================== ==============================

The insertion, skew, hold-buffer and idle figures above come from ``scripts/clock_report.tcl``, ``scripts/hold_share.tcl`` and ``scripts/idle_power.py`` run by hand on R16's results while sign-off was still running, and the own checks of ``make signoff`` repeat them.

Hold buffers, idle power and insertion delay are within target on the same run for the first time.

Electrical
----------

The repair at global route did not close the slew and capacitance misses. It worked on placement estimates with 1.19 times the signal capacitance and a 20% margin, found 37 slew misses and buffered them, and antenna repair then closed at zero violations. Sign-off still reads 81 slew pins and 7 capacitance pins at ss, with the worst now an ordinary input (u_fft/u_stage2/_0732_/A, 1.631 ns) besides diode pins, and one SRAM read output over its own 27.56 fF limit at tt and ff. The routed wires are longer than the placement estimate, and detailed routing's own antenna round added 95 diodes after the repair. The remaining misses are for the ECO stage on the routed database, which now routes on R15 (the ECO record). The antenna margin stays at a flat 30%: deriving it needs the global-route antenna ratios of each net beside the routed ones, which the flow does not keep, and was not done.
