R23 and R24: clock power recovery for release 1.1
=================================================

Release 1.1 asks for at most 21.0 mW of clock network power on the sign-off workload (``clock_power_mw``, 24.097 mW in R22) and idle standard-cell power at most 13% of full load (14.7% in R22), with every 1.0 target held. Idle is a share of full load, so cutting what runs only under load raises the share. We therefore measured both figures for every change and judged the always-on part first.

Where the power went in R22
---------------------------

The split is by clock cell class on R22's final netlist with its SPEF at tt. The idle and full-load columns use the activity of the specification's two windows (the bench runs that ``scripts/idle_power.py`` uses), read with ``sta::instance_power``. The last column is sign-off's own per-instance table from its power check. The clock classes add up to 23.968 mW there, against sign-off's ``clock_power_mw`` of 24.097 mW.

================================== ====== ========= ============== =============
class (cells)                      count  idle (mW) full load (mW) sign-off (mW)
================================== ====== ========= ============== =============
branch buffers (clkbuf_16)         86     5.796     5.796          5.741
region, relay, trunk, express, mux 31     1.588     1.588          1.520
ungated groups (69 x16, 65 x8)     134    2.217     2.217          2.164
schedule feeds and group splits    22     0.380     0.380          0.372
pads ahead of groups               324    1.484     1.484          1.438
clock gates (sdlclkp_4)            240    0.557     1.553          1.009
pads behind gates                  306    0.000     1.008          0.481
tree buffers below gates (x16)     1,544  0.006     23.820         11.243
flops and latches                  10,595 2.742     33.309         16.988
other logic                        66,514 0.120     30.242         14.224
standard cells in total                   14.889    101.396        55.181
================================== ====== ========= ============== =============

In idle, 858 flops still toggle, at 3.2 uW each. About 540 of them are the port registers of the seven macros, and 290 of those are read registers (rdata0 of the two tables, rdata1 of every macro). Each clkbuf_16 below a gate drives about seven flops, and their internal power was 6.8 of the 11.2 mW on the sign-off workload.

Resizing on R22's routed database
---------------------------------

Before any flow change we swapped masters in a timing session on R22's final database, keeping its parasitics. This measures the cells' own share, but not the pads that the sink balance would then add or remove. Insertion is the latest register clock pin at ss.

==================================================== ========= =================== ====================
change                                               idle (mW) sign-off clock (mW) insertion at ss (ns)
==================================================== ========= =================== ====================
none (the script's class sum)                        15.037    24.568              3.454
groups to clkbuf_4 up to 30 fF, clkbuf_8 up to 70 fF 14.126    not run             not run
schedule feeds to clkbuf_4                           14.789    not run             not run
all 240 gates to sdlclkp_1                           14.986    not run             not run
all 86 branch buffers to clkbuf_8                    14.324    not run             3.720
region, relay, trunk and express buffers to clkbuf_8 14.783    not run             not run
below the gates to clkbuf_8 up to 70 fF (1,423)      unchanged 21.022              3.444
below the gates to clkbuf_8 up to 40 fF (1,158)      unchanged 21.720              3.435
below the gates to clkbuf_8 up to 25 fF (594)        unchanged 23.072              not run
==================================================== ========= =================== ====================

With every branch buffer a clkbuf_8, every sink came 0.13 to 0.27 ns later. Below the gates, the 70 fF bound took 3.5 mW off the sign-off workload, but full load fell by 7.4 mW, which alone would raise the idle share from 14.7% to 15.8%. The always-on cuts are small by comparison: groups 0.91 mW, feeds 0.25 mW, and a branch only where its gates can afford 0.2 ns.

Let A be the always-on saving and B the saving below the gates on the sign-off workload, with full load falling by about 2.1 B. We need A + B of at least 3.1 mW and 14.89 - A at most 0.13 (101.4 - A - 2.1 B). Both hold only with A of about 2.4 mW or more and B near 1 to 1.5 mW. The cell changes alone give about 1.3 mW, so we gated the read registers as well.

Read registers
--------------

Each SRAM wrapper now gates its read registers: one ``clock_gate`` for each port that is read, enabled by a registered copy of the port's select (``read0_q``, ``read1_q``). Write-only port 0 of the delay lines, the bin buffer and the accumulators takes ``READ0 = 0`` and has no gate.

- The first form took ``!csb1_q`` itself as the enable. Every bench run that reads a table or spectrum then failed with the register's power-up value (``ACCUM_I[0] reads 6bf9d1f0``). The macro registers its select once more, so the read runs a cycle after the select register's.
- A first try also gated the write port's address and data registers with ``cs0``. The bench failed on 11 of 16 runs, since in simulation the kit's macro model took the gated registers' new values at the same edge. That part was dropped.

With the final form, ``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 16 of 16, coverage, mutants. A third control mutant survives at ``sram_256x32.sv:31``, where the chip selects' reset value is inverted. The locked bench cannot see it, since a macro selected during reset is never read before the first request. The change was reviewed against the requirements and the specification (``doc/design_review.rst``, third review), and no failing case was found.

Tree-stage trials
-----------------

Each trial ran the tree stage (``do-4_1_cts``) on R22's placed database with R22's RTL, so the read registers are not in them. Idle and full load are ``scripts/idle_power.py`` on the trial's netlist with its placement-estimate SPEF. On R22's own tree this estimate read 15.911 of 101.315 mW (15.7%), and R22's routed layout read 14.888 of 101.393 mW (14.7%). The estimate therefore runs about 1 mW high in idle, mostly in the branch wires (6.60 against 5.80 mW).

===== ======================================================== ======== ==== ================ =====================================
trial change                                                   target   pads idle / full (mW) result
===== ======================================================== ======== ==== ================ =====================================
R22   R22's tree stage                                         3.280 ns 601  15.911 / 101.315 baseline, 15.7%
C1    groups and feeds sized, every tree buffer below a gate   3.345 ns 631  15.097 / 92.546  rejected: 16.3%, and the target rose
      to clkbuf_8 up to 70 fF (all 1,544 on estimates)
C2    as C1 up to 35 fF (1,246), clkbuf_1 pads, branches       3.357 ns 639  not measured     rejected: the target rose by 0.077 ns
      0.4 ns early take clkbuf_8 (7)
C3    as C2 without sizing below the gates                     3.257 ns 544  14.802 / 100.032 14.8%: groups -0.90, pads -0.34 mW
C4    as C3, sizing only below gates 0.2 ns early (674 of 851) 3.257 ns 516  14.798 / 96.839  15.3%, full load -3.2 mW
C5    as C4, branches 0.25 ns early take clkbuf_8 (22)         3.257 ns 501  14.672 / 96.655  15.2%, taken
===== ======================================================== ======== ==== ================ =====================================

On placement estimates a clkbuf_8 below a late bank costs more than on routed parasitics. Sized below every gate, the 97th percentile of the sinks rose by 0.065 to 0.077 ns, and every early gate and group would have been padded to that later target. Sizing only below gates that arrive 0.2 ns early keeps the target and replaces part of their pads.

R23: the first build
--------------------

R23 (commit 93ef757, clean clone, ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``) stopped in the tree stage::

    [ERROR FLW-0943] Skew schedule window_table: core_group_2_1_0_window_table_clk0 -0.074 ns from the ordinary mean on placement estimates, listed -0.400. It is not within 0.15 ns early or 0.1 ns late.

With the read registers gated, the ungated group beside the window table that its clk0 had fed from (``core_group_3_1_0``, 2.071 ns in C5) was gone. The earliest net within 400 um arrived at 2.458 ns. Taking clock gates' input nets as candidates too (commit a432ce1) did not help on R23's placement (-0.062 ns), since no gate within 400 um was earlier. Commit b078f56 takes a net up to 800 um away where it arrives more than 0.3 ns before the best within 400 um. The window table's clk0 then feeds from its own read gate's branch at 1.874 ns. On R23's placement the tree stage met the schedule at -0.368 ns on placement estimates and -0.472 ns on global routes.

The tree stage of commit b078f56 on R23's placement (trial C6, 8 threads) printed the lines that R24's own tree stage printed later: target 3.178 ns, 613 of 787 tree buffers below early gates to clkbuf_8, 11 early branches, 3 express feeds and 432 pads. Its placement estimate read 13.075 mW idle of 95.789 mW full load (13.6%). By class, against R22's tree stage on the same estimate (idle, mW):

==================================== =============== ===============
class                                R22 tree stage  C6
==================================== =============== ===============
branch buffers                       6.602 (86)      6.403 (83)
region, relay, trunk, express, mux   1.772           1.792
groups, feeds and group splits       2.581 (156)     1.251 (132)
pads ahead of groups                 1.499 (324)     0.963 (272)
clock gates                          0.557 (240)     0.578 (249)
flops and latches                    2.742           1.922
standard cells in total              15.911          13.075
==================================== =============== ===============

R24: the build of commit b078f56
--------------------------------

R24 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` of commit b078f56 in a fresh clone with an empty build folder, started at 21:33 and through sign-off at 00:05. Its tree stage printed C6's lines. Sign-off passed, with the clock power goal::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Both release 1.1 targets were met, but the run's clock report found skew among ordinary flops 6 ps over the specification's 0.6 ns. The floorplan, chain and hold-buffer checks passed. The idle line is ``scripts/idle_power.py`` started by hand on R24's final netlist and SPEF, the inputs of the run's own check, while that check was still running::

    clock_report: pass insertion 3.420 ns max over 10623 sinks at u_rotacc/sum_q[23]$_DFF_P_/CLK (limit 3.50)
    clock_report: FAIL skew 0.606 ns over 10609 ordinary flops, 2.814 to 3.420, mean 3.080 (limit 0.60)
    idle-power: PASS: idle 12.125 mW, workload 95.762 mW, ratio 12.7% (release target 13%, requirement 15%), standard cells at tt_025C_1v80, SPEF 6_final.spef, 8.5 min
    hold-share: PASS: 882 hold buffers, 8828.5 um2, 1.03% of 853116 um2 of standard cells (limit 8%), 882 reported by the flow, 6_final.odb

=================================== ====================== ======================
figure                              R22 (release 1.0)      R24 (b078f56)
=================================== ====================== ======================
clock_power_mw, sign-off            24.097 mW              20.611 mW (goal 21.0)
idle share of full load             14.7% (14.888 mW)      12.7% (12.125 mW)
full load (idle script, tt)         101.393 mW             95.762 mW
sign-off power in all               116.11 mW              111.84 mW
setup at ss, sign-off               +0.475 ns              +0.480 ns
hold, sign-off (worst corner)       +0.078 ns (ff, shift)  +0.050 ns (ff, shift)
hold at ff in func, sign-off        +0.086 ns              +0.075 ns
insertion at ss, extracted          3.454 ns               3.420 ns
skew among flops, extracted         0.540 ns               0.606 ns (limit 0.60)
scheduled offsets within 0.25 ns    14 of 14               14 of 14 (-0.346 to -0.599 ns)
hold buffers                        984 (1.14%)            882 (1.03%)
worst clock pin slew at tt          80.2 ps                113.1 ps (limit 150)
=================================== ====================== ======================

By class, sign-off's own power table gives (sign-off workload, mW): tree buffers below the gates 9.891 (R22 11.243), of which 613 are now clkbuf_8; branch buffers 5.511 (5.741), 11 of them clkbuf_8; ungated groups 1.088 (2.164), now 73 clkbuf_4 and 41 clkbuf_8; pads ahead of groups 0.917 (1.438); pads behind gates 0.303 (0.481); schedule feeds and group splits 0.136 (0.372); clock gates 1.056 (1.009, 249 gates). The clock classes add up to 20.476 mW against 23.968 mW.

The skew miss
-------------

The latest flop is the insertion sink at 3.420 ns, and the earliest ordinary flop arrives at 2.814 ns, 0.27 ns ahead of the mean. R22 spread 2.914 to 3.454 ns. A copy of ``scripts/clock_report.tcl`` that also printed the sinks within 0.08 ns of the earliest found them below two gates: ``u_line`` stage 3 (``g_stage[3]``, from 2.814 ns, with the lockup latch ``scan_lockup_0_1414`` that hangs on it) and the bypass bank of ``u_fft/u_rotate8`` (2.820 ns), then parts of ``u_fit/u_stage1`` and of the tables' port registers. How those gates were padded and sized in the tree stage was not read. The sink balance keeps every gate and group within 0.15 ns early and 0.15 ns late of its target on placement estimates, and from there to extraction the spread grew by 0.3 ns. Smaller buffers below the early gates and on early branches leave those banks more sensitive to the difference between the placement estimate and the routed wire, which is the likely cause. It was not checked.

Since a 1.0 target is missed, release 1.1 is not declared on R24. No clean build could be repeated in this session, so the RTL, the clock hooks and the specification's clocking text at head went back to release 1.0's (commit 9425343). The work stays in commits 93ef757, a432ce1 and b078f56, and the next build needs a fix to the skew: for example, a tighter early bound in the sink balance for the gates whose trees were sized, or a second balance of the gates on global routes as the skew schedule has. Neither was tried.

Not run: the release check on R24's results, the layout picture and the integration figures of R24, and the worst-path excerpts.
