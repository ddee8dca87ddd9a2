R22: the release build with the skew schedule
=============================================

R22 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` of commit 9425343 in a fresh clone with an empty build folder, started at 11:32 on 2026-12-24 and finished at 13:39. It is the first clean run with the skew schedule of the specification's section "Skew schedule" in place: both clock pins of the seven SRAMs 0.40 ns ahead of the ordinary flops' mean at ss. Sign-off passed and every own check passed on the same database.

What changed since R21
----------------------

- Clock hook (commit 9225371): each scheduled pin's group takes its input from the earliest ungated branch net within 400 um of the pin, in place of R21's feeds beside the branch buffers, which toggled 0.745 mW of extra wire while acquisition was stopped.
- Clock hook (commit 9425343): after the scheduled groups meet their window (0.15 ns early to 0.10 ns late) on placement estimates, the hook routes the block globally as the routing stage does and meets the window again on global-route parasitics, then discards the routes. A first form of this step called the global router again after each round; the second call left 115 nets with pins off their routes (EST-0026, the axi_clk root among them), so the committed form reroutes incrementally the nets that each round touches.
- ``constraints/skew_schedule.tcl`` holds fe4ea56's seven entries again.

Tree stage
----------

A trial of commit 9425343's tree stage on R20's placement (8 threads) and R22's own tree stage printed the same lines. The placement and everything before the tree are R20's.

=============================== ======================== ======================== =====================
scheduled pins' offsets          placement estimates      global routes, in hook   extracted, R22 final
=============================== ======================== ======================== =====================
window table clk0, clk1          -0.484, -0.415           -0.411, -0.447           -0.480, -0.458
delay256 clk0, clk1              -0.477, -0.427           -0.416, -0.375           -0.355, -0.386
delay128 clk0, clk1              -0.515, -0.493           -0.528, -0.359           -0.346, -0.356
twiddle clk0, clk1               -0.514, -0.411           -0.513, -0.455           -0.378, -0.498
bins clk0, clk1                  -0.405, -0.409           -0.310, -0.381           -0.399, -0.398
accum_i clk0, clk1               -0.396, -0.431           -0.344, -0.381           -0.413, -0.383
accum_q clk0, clk1               -0.449, -0.465           -0.342, -0.443           -0.518, -0.568
=============================== ======================== ======================== =====================

Figures are ns from the ordinary flops' mean at ss. The first two columns are the hook's FLW-0950 lines (26 pads on placement estimates, 3 more on global routes: window table clk0, delay256 clk0 and delay128 clk1). The last column is ``scripts/clock_report.tcl`` on the final database. Global routes left the pins -0.310 to -0.528 ns, and a separate session that routed the finished tree-stage database globally gave -0.308 to -0.531 ns, skew 0.467 ns and insertion 3.442 ns. From global routes in the hook to the extracted layout the pins moved by -0.18 to +0.18 ns; the largest moves are accum_q clk0 (-0.18 ns), delay128 clk0 (+0.18 ns), twiddle clk0 (+0.14 ns) and accum_q clk1 (-0.13 ns). Every pin ended within 0.17 ns of -0.40 ns, inside the clock report's 0.25 ns, the closest to that edge being accum_q clk1 (-0.168 ns off).

Results
-------

::

    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================== ====================== ====================== ======================
figure                              R20 (no schedule)      R21 (feeds)            R22 (nearby branches)
=================================== ====================== ====================== ======================
setup at ss, sign-off               +0.448 ns              +0.541 ns              +0.475 ns
hold, sign-off (worst corner)       +0.074 ns              +0.086 ns              +0.078 ns (ff, shift)
hold at ss, sign-off (func)         +0.340 ns (macro din0) not read               +0.481 ns (FFT stage 4)
ECO stage                           17 buffers             17 buffers             16 buffers, router 0
insertion at ss, extracted          3.422 ns               3.441 ns               3.454 ns
skew among flops, extracted         0.515 ns               0.560 ns               0.540 ns
macro clock pins from the mean      -0.22 to +0.12 ns      -0.33 to -0.70 ns      -0.346 to -0.568 ns
scheduled offsets within 0.25 ns    none scheduled         12 of 14               14 of 14
SRAM input slew at ss               0.374 ns (clk1)        0.313 ns               0.309 ns (addr1[6])
hold buffers                        1,010 (1.17%)          981 (1.14%)            984 (1.14%)
idle power share                    14.4% (14.588 mW)      15.1% (15.333 mW)      14.7% (14.888 mW)
floorplan, chains, scan shift       pass                   pass                   pass
four-state                          pass                   pass                   pass
hand-off views read back            pass                   pass                   pass
=================================== ====================== ====================== ======================

The worst hold in functional mode at ss and tt no longer ends at a macro input: in R18 and R20 it ended at ``u_window/u_table/u_macro/din0[10]`` (+0.340 ns at ss), and in R22 at a flop-to-flop delay of FFT stage 4 (+0.481 ns at ss, +0.187 ns at tt, +0.086 ns at ff). The worst paths of every mode and corner are in ``r22_worst_paths.rst``. Idle power is 14.888 mW of 101.393 mW at tt, 0.30 mW over R20, as the vectorless estimate of the tree-stage trial had it. ``runs/signoff.csv`` is R22's record (commit 42c1758).

Release check
-------------

``signoff run signoff/chitina_dcs.toml --release -D flow=<R22's flow folder> -j 4`` from the checkout at commit 42c1758, with the locked limits and R22's record compared, started at 14:36 and finished at 15:23::

    PASS  lock         2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults

Not measured
------------

- Hold at ff on each macro's write paths with the schedule, path by path as the specification's tables give it for R16; only sign-off's worst hold (+0.086 ns at ff in functional mode, not at a macro) bounds them.
- The routed drift per pin was not traced to its nets.
