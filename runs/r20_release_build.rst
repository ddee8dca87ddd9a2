R20: a single make signoff of a clean checkout
==============================================

R20 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` of commit 730f40c in a fresh clone with an empty build folder, started at 05:50 and ended at about 08:55 on 2026-12-24. It is the first run in which one ``make signoff`` built everything from the sources: the flow to the base variant's GDS (done at 07:23), the ECO stage with its GDS (07:48), the hand-off views with their read-back, sign-off (08:35), the own checks and the integration figures. The make log ends without an error.

It repeats R18 exactly. The tree stage gave the same checksum of ``4_1_cts.odb`` as before (``4bf5ccb3...``), the ECO stage buffered the same 17 nets in the same order, sign-off wrote the same figures into its report (setup +0.448239 ns, hold +0.073899 ns, cell area 863,643.3 um2, clock latency 3.2678 ns, port skew 0.2253 ns, clock slew 81.4 ps), and ``runs/signoff.csv`` written by ``--record`` equals the committed record of R18 byte for byte.

Verdict
-------

::

    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the record. Every own check passed on the same database::

    CHECK FLOORPLAN PASS: .../eco/6_final.odb
    CHECK CHAINS PASS
    SCAN SHIFT PASS
    clock_report: pass insertion 3.422 ns max over 10609 sinks at u_fit/u_divide_offset/u_result/q[25]$_DFF_P_/CLK (limit 3.50)
    clock_report: pass skew 0.515 ns over 10595 ordinary flops, 2.906 to 3.422, mean 3.174 (limit 0.60)
    macro_pin_slew: pass 401 driven SRAM inputs within 0.50 ns, worst u_fft/u_delay128/u_macro/clk1 0.374 ns
    hold-share: PASS: 1010 hold buffers, 10109.7 um2, 1.17% of 863643 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 14.588 mW, workload 101.119 mW, ratio 14.4% (limit 15%)
    four-state: PASS: 0 core_clk cycles with an unknown control output in 7898 checked after reset (limit 0)

Release bars
------------

``signoff run signoff/chitina_dcs.toml --release -D flow=<R20's flow folder> -j 4`` was run from the project's checkout at commit 351fddd, on R20's results::

    SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the locked limits and passed, and ``record`` compared R20's results with the committed record and passed. Commit 351fddd differs from 730f40c in the flow scripts (the clock hook, the ECO stage, the hand-off script), in ``constraints/skew_schedule.tcl`` by comments only, and in documents. Sign-off reads none of those scripts.

How head relates to R20
-----------------------

After 730f40c the clock hook learned to build a skew schedule, the ECO stage learned to measure macro outputs at the slow corner, and the hand-off script writes its timing models without the SDC's input drivers. The schedule itself is held back (``r21_skew_schedule.rst``). Two short runs on copies of R20's databases show that the first two changes leave R20's design as it is:

- The tree stage of commit 351fddd on R20's placement, at 8 threads, wrote a ``4_1_cts.odb`` with R20's checksum ``4bf5ccb31852fafb3035``.
- The ECO stage's selection of commit 444b1ac on R20's ``5_route.odb`` chose the same 17 nets in the same order as R20's ECO stage. Its new macro check found ``u_fft/u_twiddle/u_macro/dout1[1]`` at 35.62 fF at the slow corner, which the timer's report had already listed.

The hand-off timing models of head differ from R20's: on R18's database the ff model's arcs moved by 20 to 40 ps without the input drivers. A ``make signoff`` of head from a clean checkout has not been run.
