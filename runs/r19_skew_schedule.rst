R19: the skew schedule in a full run
====================================

R19 is `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone of commit 1befed2, which applies the skew schedule of commit 1819634: both clock pins of every SRAM macro 0.40 ns ahead of the ordinary flops' mean at ss, for hold at ff on the macro inputs (tables in the specification, Skew schedule). Before its ECO stage started, the clone was moved to commit c42fe01, which differs from 1befed2 only in the ECO stage's buffer and net names.

Tree
----

The hook moved each macro's two clock pins to one ``clkbuf_16`` and padded it to its offset::

    [INFO FLW-0944] Sink balance: 3 express feeds, 601 pads, target 3.280 ns.
    [INFO FLW-0950] Skew schedule bins: core_group_15_13_0_bins -0.519 ns from the ordinary mean, listed -0.400.
    [INFO FLW-0951] Skew schedule: 9 pads added, 0 removed.

The ordinary tree is the same as R18's to within a millisecond of target and 8 pads.

What failed
-----------

The two clock pins of a macro lie on opposite sides of it, several hundred um apart, and one buffer drives both. After routing, the ECO stage's extraction reads the far pins well over the 0.35 ns of the SRAM's own view::

    u_rotacc/u_bins/u_macro/clk0            0.35    0.67   -0.32 (VIOLATED)
    u_rotacc/u_accum_i/u_macro/clk1         0.35    0.42   -0.07 (VIOLATED)
    u_rotacc/u_accum_i/u_macro/clk0         0.35    0.40   -0.05 (VIOLATED)
    u_fft/u_delay128/u_macro/clk1           0.35    0.40   -0.05 (VIOLATED)

0.67 ns is also over the 0.5 ns that ``scripts/macro_pin_slew.tcl`` allows the SRAM inputs. The ECO stage leaves clock nets to the tree, so nothing mended them.

Sign-off electrical failed on an SRAM read output as well::

    FAIL  electrical   17 of 19 items passed, 454 s
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fft/u_delay128/u_macro/dout1[0] 28.43 fF (at most 27.56)

That pin was not over on the ECO stage's own extraction, whose margin covers slew only. It is a weakness of the ECO stage, not of the schedule: a capacitance margin, like the 10% on slew, would have buffered it.

Sign-off and own checks
-----------------------

::

    SIGNOFF FAIL chitina_dcs (not signed off): 27 passed; failed: frozen, electrical; not applicable: lock, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/results/sky130hd/chitina_dcs/base/6_final.odb
    clock_report: pass insertion 3.451 ns max over 10609 sinks at u_fit/u_sum_wk/q[8]$_DFF_P_/CLK (limit 3.50)
    clock_report: pass skew 0.566 ns over 10595 ordinary flops, 2.885 to 3.451, mean 3.167 (limit 0.60)
    macro_pin_slew: FAIL 1 of 401 driven SRAM inputs over 0.50 ns, worst u_rotacc/u_bins/u_macro/clk0 0.670 ns
    hold-share: PASS: 986 hold buffers, 9869.5 um2, 1.14% of 863869 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 14.716 mW, workload 101.264 mW, ratio 14.5% (limit 15%)
    four-state: PASS: 0 core_clk cycles with an unknown control output in 7898 checked after reset (limit 0)

The frozen error is not the schedule's. `make signoff` at e2035d4 and c42fe01 depends on the ECO stage, which starts from the base variant's 5_route.odb, so nothing builds the base variant's 6_final.odb that [frozen] compares against. R18 had it only because `make finish` ran in its clone first. Commit b8e4dda makes `make signoff` depend on the base variant's finish as well.

Figures
-------

=============================== ============================== ==============================
figure                          R18 (no schedule)              R19 (schedule)
=============================== ============================== ==============================
ECO stage, entering             81 slew, 7 capacitance pins    90 slew, 7 capacitance pins
ECO stage, buffers              17                             15
ECO stage, left after routing   SRAM clock pin at 0.37 ns      8 SRAM clock pins, 0.37 to 0.67 ns
setup at ss, ECO extraction     +0.449 ns                      +0.455 ns
hold at ff, ECO extraction      +0.074 ns                      +0.071 ns
sign-off electrical             pass                           fail, one SRAM output 28.43 fF
=============================== ============================== ==============================

Decision
--------

The schedule is held back (commit 9f768f6), so the design keeps the tree of R18. Giving each clock pin its own buffer near the pin, and a capacitance margin in the ECO stage, are the next steps. Neither was tried.
