R21: the skew schedule with a group for each SRAM clock pin
===========================================================

R21 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` of commit fe4ea56 in a fresh clone with an empty build folder, started at 06:30 on 2026-12-24. It applies the schedule of the specification's section "Skew schedule": both clock pins of the seven SRAMs 0.40 ns ahead of the ordinary flops' mean at ss, for write hold at ff on the macro inputs. Sign-off passed on it. Two own checks failed, idle power and the window table's offsets, so the schedule is held back at commit 351fddd.

Why a new build
---------------

In R19 (``r19_skew_schedule.rst``) one ``clkbuf_16`` beside the entry's earliest group drove both clock pins of a macro. The pins lie on opposite sides of the macro, and the far pin reached 0.67 ns of slew at ss once routed. R19's sign-off also failed electrical on ``u_fft/u_delay128/u_macro/dout1[0]``, 28.43 fF against 27.56 fF at ss. The ECO stage's own check had not seen it: the timer did not report that macro output over its limit at the slow corner, where the slow and fast corners share the macro's one typical view. A session on R19's ECO database gave 28.43 fF for the net at the slow corner and 24.16 fF at the fast corner, and ``report_check_types -max_capacitance -violators`` listed nothing.

Fixes in R21:

- ECO stage (commit 188347b): every macro output net is measured at the slow corner with ``report_net``, and one within 10% of its Liberty limit is buffered with the rest. On R19's ECO database the new check finds ``dout1[0]`` at margins 0 and 10%.
- Clock hook (commit fe4ea56): each scheduled pin gets a ``clkbuf_16`` of its own just outside the macro edge nearest to it. The two groups of a macro share a feed, a ``clkbuf_16`` beside the branch buffer of the entry's earliest group, on that buffer's input.

Tree-stage trials
-----------------

Each trial ran the tree stage (4 threads) on a copy of R16's placement, which R18 and R20 repeat exactly. Figures are at ss on placement parasitics. Without a schedule the same stage gives insertion 3.440 ns, skew 0.360 ns and 1,010 hold buffers.

========================================================= ====================================================================
version                                                   result
========================================================= ====================================================================
sk1: a group for each pin on the earliest group's input    offsets -0.43 to -0.55 ns; sinks' 97th percentile 56 ps later, insertion 3.496 ns
sk2: feed beside the earliest group, then pin groups       stopped: window table clk0 at -0.074 ns (FLW-0943)
sk3: feed beside the branch buffer, then pin groups        offsets -0.387 to -0.501 ns, insertion 3.461 ns, skew 0.398 ns, 981 hold buffers
sk4: sk3 with relays every 1,200 um or less                stopped: window table clk0 at +0.004 ns (FLW-0943)
========================================================= ====================================================================

In sk3 the macro clock pins saw 0.07 to 0.10 ns of slew at ss, and the window table's two pin groups 1.06 ns at their inputs, at the end of a feed that crosses about 2,600 um. Write hold at ff on the macros was +0.313 to +0.382 ns (R16's tree stage without a schedule: +0.169 to +0.227 ns), and the delay loops kept +2.990 and +3.030 ns of setup at ss. sk3 went into commit fe4ea56, and R21's tree stage repeated its FLW lines exactly.

Results
-------

::

    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================== ====================== ======================================================
figure                              R20 (no schedule)      R21 (schedule)
=================================== ====================== ======================================================
setup at ss, sign-off               +0.448 ns              +0.541 ns
hold, sign-off (worst corner)       +0.074 ns              +0.086 ns
ECO stage                           17 buffers             17 buffers, 0 slew and 0 capacitance pins over after
insertion at ss, extracted          3.422 ns               3.441 ns
skew among flops, extracted         0.515 ns               0.560 ns
macro clock pins from the mean      -0.22 to +0.12 ns      -0.33 to -0.70 ns, two outside the schedule's 0.25 ns
SRAM input slew at ss               0.374 ns (clk1)        0.313 ns (an address; clock pins lower)
hold buffers                        1,010 (1.17%)          981 (1.14%)
idle power share                    14.4% (14.588 mW)      15.1% (15.333 of 101.864 mW), over the 15% limit
floorplan, chains, scan shift       pass                   pass
four-state                          pass                   pass
=================================== ====================== ======================================================

The clock report's failing lines::

    clock_report: FAIL offset u_window/u_table/u_macro/clk0 -0.679 ns, listed -0.400 in window_table, off by -0.279 (limits 1.50, 0.25)
    clock_report: FAIL offset u_window/u_table/u_macro/clk1 -0.696 ns, listed -0.400 in window_table, off by -0.296 (limits 1.50, 0.25)

The other twelve scheduled pins lie from -0.332 to -0.571 ns.

Causes
------

Idle power. The clock class of the idle power report rose from 11.829 mW (R20) to 12.574 mW (R21), +0.745 mW: switching +0.475 mW and internal +0.271 mW. Sequential, combinational and macro power are unchanged. The switching is the feeds' wire: each of the seven feeds runs from its branch buffer beside the clock mux to its macro, beside the branch wires that already go there, and toggles in every cycle whether acquisition runs or not. The internal power is the 21 new ``clkbuf_16`` (seven feeds and 14 pin groups) and 16 pads, less the old groups that the scheduled pins left empty.

Window offsets. The window table's feed is the longest clock net of the block (3,083 um of bounding box). On R21's final database its wire capacitance is 0.663 pF on placement estimates and 0.472 pF extracted. The tree hook pads on estimates, which take every clock wire with met3's capacitance and resistance; which layers the router used on this net was not read. The window pins arrived 0.31 ns earlier once routed (2.786 to 2.476 ns). Over the 106 clock nets longer than 600 um, the extracted wire capacitance is 0.88 of the estimate (0.71 to 1.41), so the long nets route faster than estimated while the latest flop moved from 3.314 to 3.441 ns. That spread is also why skew rose from 0.398 ns at the tree stage to 0.560 ns routed.

Next
----

A schedule that stays within idle power cannot run new feed wires beside the branches. Commit 9225371 gives each scheduled pin's group the input net of whichever ungated group within 400 um of the pin arrives earliest, the pin's own group included: a branch net that already reaches the pin's neighbourhood. Its tree stage on R20's placement with fe4ea56's entries (8 threads, and again at 3 threads with the same figures):

========================================= ================= ================= ==================
figure (ss, placement parasitics)         no schedule       R21's feeds (sk3) nearby branches
========================================= ================= ================= ==================
macro clock-pin offsets                   -0.10 to +0.07    -0.387 to -0.501  -0.396 to -0.515
insertion delay                           3.440 ns          3.461 ns          3.440 ns
skew among ordinary flops                 0.360 ns          0.398 ns          0.360 ns
macro clock-pin slew                      not read          0.07 to 0.10 ns   at most 0.10 ns
hold buffers                              1,010             981               984
schedule pads                             none              16                26
clock power at tt, vectorless             53.8 mW           54.6 mW           54.1 mW
========================================= ================= ================= ==================

The clock power column comes from ``report_power`` at tt on placement parasitics with every data input held still. It is not the idle power of the own check, which reads simulated activity on the routed database, but its rise over the run without a schedule (+0.8 mW for R21's feeds) matched the routed idle rise of R21 (+0.745 mW). The nearby branches add about 0.3 mW, which would leave idle power near 14.7% if that holds once routed. The longest new input wire is the window table's clk0 group, fed from ``core_group_3_1_0``'s branch, with 1.05 ns of slew at its input; R18's own groups saw up to 1.02 ns on such branches once routed. With the empty schedule at head the tree stage still writes R20's database (checksum ``4bf5ccb3``).

Global routing gives a better estimate than placement. A session that routed each tree-stage database globally with the flow's settings and timed it on global-route parasitics (ss, no extraction) gave:

============================== ====================== ====================== ======================
figure                         R21's feeds (sk3)      R21 routed, extracted  nearby branches (sk9)
============================== ====================== ====================== ======================
macro clock-pin offsets        -0.289 to -0.572 ns    -0.332 to -0.696 ns    -0.308 to -0.591 ns
window table clk0, clk1        -0.563, -0.572 ns      -0.679, -0.696 ns      -0.570, -0.444 ns
skew among ordinary flops      0.471 ns               0.560 ns               0.467 ns
insertion delay                3.464 ns               3.441 ns               3.442 ns
============================== ====================== ====================== ======================

From the tree stage to global routing the offsets of both versions moved by up to 0.11 ns, and for R21 the routed pins moved up to another 0.12 ns. The nearby-branch version's earliest pin at global routing (``u_fft/u_delay256/u_macro/clk0``, -0.591 ns) is therefore likely to end near or past the clock report's 0.25 ns from -0.40 ns once routed. Padding each scheduled group to its offset on global-route parasitics, or aiming it late by the drift seen here, would address that; neither has been written.

Not yet done: a full run with the entries in place, which is the only way to see the routed offsets and idle power. The clock wire estimate of the hook can also be calibrated from R21 (0.88 of met3's capacitance on the long nets), as the signal estimate was from R11; that would move every pad and needs its own run.
