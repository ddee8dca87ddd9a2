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

Sign-off was not run on E1; R25 is the build that counts.
