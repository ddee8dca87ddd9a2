R25: clock skew by ECO, release 1.1
===================================

R24 (commit b078f56) met release 1.1's clock power goal and idle target but its earliest ordinary flop arrived 0.606 ns ahead of the latest at ss, over the 0.6 ns limit (see ``r24_clock_power.rst``). This record gives where the 6 ps came from, the ECO step that takes it back, its trial on R24's routed database (E1), and the clean-checkout build of commit cde2aca that carries it (R25).

Where the estimate and the routed tree part
-------------------------------------------

Each ordinary flop (every register clock pin other than macro pins and scheduled sinks, as in ``scripts/clock_report.tcl``) was assigned to the clock gate or ungated group it hangs from, and each gate's or group's mean arrival was read against the mean of all ordinary flops, at ss with the functional SDC: on R24's tree-stage database (``4_1_cts.odb``) with placement estimates, and on its final database with the final SPEF. Over the 367 gates and groups:

=========================================== ======== ================= ===========
parasitics against the final SPEF           sd (ns)  range (ns)        correlation
=========================================== ======== ================= ===========
placement estimates, tree stage             0.073    -0.220 to +0.225  0.57
global routes made on the tree-stage db     0.087    -0.273 to +0.216  0.49
=========================================== ======== ================= ===========

Global routes (the routing stage's layer adjustments, met1 to met4) predicted the routed tree no better than placement estimates, so a second balance on global routes, as the skew schedule does, was not tried. Most of the error lies above the gates: the arrival at each gate's or group's clock input moved by sd 0.058 ns (-0.196 to +0.186), the tree below it by sd 0.027 ns. It follows the branch wires from the branch stacks beside the mux out to the gates. From a branch buffer's input to its latest load, the estimate against the SPEF gave 0.897 and 0.707 ns on ``core_clock_branch_0_0`` (-0.191), -0.172 ns on ``core_clock_branch_0_1``, -0.127 on ``core_clock_branch_10_2``, -0.099 on ``core_clock_branch_15_0``, and -0.087 ns on ``core_clock_region_5``, but +0.072 ns on ``core_clock_branch_15_4``. The earliest ordinary flops of R24 hang below those early branches: ``u_line`` stage 3's gate went from 0.123 ns ahead of the mean on estimates to 0.232 ns ahead routed, ``u_fft/u_rotate8``'s bypass gate from 0.109 to 0.249, and the window table's read gate from 0.078 to 0.254. The tree stage had balanced every gate and group to within -0.150 and +0.099 ns of its target; routed, the flops spread over 0.606 ns.

The ECO step
------------

The ECO stage (``flow/eco.tcl``) already reads the extracted parasitics of the routed database at its start and after each round. A clock skew step now runs in each round before the repairs: it reads every ordinary flop's late arrival at the slow corner and pads each gate or group whose earliest ordinary flop is more than 0.55 ns ahead of the latest with one ``clkbuf_1`` ahead of its clock input, which drives that input alone. The 0.05 ns below the limit is left to the rerouted branch nets. A gate or group whose latest flop is within 0.3 ns of the latest is left with a warning (FLW-0967), so that a pad cannot make it the latest. The round's hold repair sees the later capture, and a scan chain passes from one gate or group to another only through a lockup latch, so shift-mode hold between sources is held by the latch. The stage reports the skew before the pads and again on the round's extraction.

E1: trial on R24's routed database
----------------------------------

``flow/eco.tcl`` of commit cde2aca on R24's ``5_route.odb``, 8 threads, one round:

- before the pads: ordinary flops 2.814 to 3.421 ns, skew 0.607 ns (the clock report of R24's final database: 2.814 to 3.420 ns);
- 10 pads: the gates of ``u_line`` stages 1, 3 and 13, ``u_fft/u_rotate8``'s bypass, ``u_fft``'s control, the window unit's port, delay and table read gates, and groups ``core_group_24_0_0`` and ``core_group_25_1_0``;
- 22 cells added in all, 45 nets routed again, no DRT violations; antenna repair took three rounds (5, 2 and 2 nets), against one in R24's ECO, about 20 minutes more;
- extracted after the round: setup +0.318 ns at slow, hold +0.075 ns at fast, no slew or capacitance violations;
- ``scripts/clock_report.tcl`` on the ECO's database with its slow SPEF: every figure within its limit; skew 0.538 ns (2.881 to 3.420 ns, mean 3.086), insertion 3.420 ns, offsets -0.285 to -0.605 ns, the largest drift -0.205 ns (accum_i clk0) against 0.25 ns.

Sign-off's frozen check, run alone on E1 (``signoff run --only frozen``), failed on the clock tree: 20 changes, the 10 pads and the gates and groups they now drive. The ECO comparison in ``signoff/chitina_dcs.toml`` held the clock tree frozen since the stage only repaired signal nets. It now keeps ports, logic, pins, pin order, outline and the met5 and via4 layers, and the tree is judged by ``scripts/clock_report.tcl`` and sign-off's clocks check. On E1 the frozen check then passed 7 of 7, with logic still frozen, so the pads count as buffers. The rest of sign-off was not run on E1; R25 is the build that counts.

R25: the clean-checkout build
-----------------------------

R25 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit cde2aca with an empty build folder. While its ECO stage ran, the clone was fast-forwarded to commit ff25df5, which changes the frozen check above, the documents, a wrapper bench and the Makefile's ``ci`` target. No file that the flow reads changed between the two commits, so sign-off and the own checks ran with the new setting on the build of cde2aca. Its tree stage repeated R24's exactly (the same FLW-0947, 0963, 0964, 0948, 0944 and 0941 lines), and its ECO stage padded the same 10 gates and groups as E1.

========================================= ====================== ====================== ======================
figure                                    R22 (release 1.0)      R24 (b078f56)          R25 (cde2aca)
========================================= ====================== ====================== ======================
clock_power_mw, sign-off                  24.097 mW              20.611 mW              20.692 mW (goal 21.0)
idle share of full load                   14.7% (14.888 mW)      12.7% (12.125 mW)      12.7% (12.166 mW)
full load (idle script, tt)               101.393 mW             95.762 mW              95.804 mW
sign-off power in all                     116.11 mW              111.84 mW              111.92 mW
setup at ss, sign-off                     +0.475 ns              +0.480 ns              +0.469 ns
hold, sign-off (worst corner)             +0.078 ns (ff, shift)  +0.050 ns (ff, shift)  +0.051 ns (ff, shift)
hold at ff in func, sign-off              +0.086 ns              +0.075 ns              +0.075 ns
insertion at ss, extracted                3.454 ns               3.420 ns               3.420 ns
skew among flops, extracted               0.540 ns               0.606 ns (limit 0.60)  0.538 ns
scheduled offsets within 0.25 ns          14 of 14               14 of 14               14 of 14 (-0.285 to -0.605 ns)
hold buffers                              984 (1.14%)            882 (1.03%)            882 (1.03%)
worst clock pin slew at tt                80.2 ps                113.1 ps               113.1 ps (limit 150)
========================================= ====================== ====================== ======================

Lines from R25's logs::

    Round 1 clock skew before pads: ordinary flops 2.814 to 3.421 ns, skew 0.607 ns
    Round 1: 10 clock pads
    Round 1 extracted clock skew: ordinary flops 2.881 to 3.420 ns, skew 0.538 ns
    clock_report: pass skew 0.538 ns over 10609 ordinary flops, 2.881 to 3.420, mean 3.086 (limit 0.60)
    idle-power: PASS: idle 12.166 mW, workload 95.804 mW, ratio 12.7% (release target 13%, requirement 15%), standard cells at tt_025C_1v80, SPEF 6_final.spef, 8.1 min
    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every own check passed on the same database: floorplan, chains, scan shift, clock report, SRAM input slew (0.308 ns worst), hold buffers, idle power and four-state. The 10 pads moved the ordinary mean by 6 ps. The window table's clk0 and delay256's clk0, whose feeds both start on the input net of the table's read0 gate, moved from -0.346 and -0.357 ns to -0.285 and -0.296 ns against the ordinary mean; the net was not traced. The ECO stage took 37 minutes against R24's 23, most of it in the two extra antenna rounds, and sign-off ended 2 h 51 min after the start (R24: 2 h 33 min). ``signoff run signoff/chitina_dcs.toml --release -D flow=<R25's flow folder> -j 10``, run from the checkout at commit 307ab7e (R25's record committed), gave ``SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults``, with the locked limits and the record compared.
