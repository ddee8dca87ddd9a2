Runs
====

Each row is one run of the flow on the full design. Slack is setup at ss_100C_1v60 from the flow's own report at the stage reached, with estimated parasitics and ideal clocks. Area is standard-cell area without taps.

==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================
run  commit     stage         WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC       area (mm2)   note
==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================
R01  883423c    synthesis     -2.72     -192.8     not run    not run  not run   0.737        ABC area script, 128,143 cells
R01  883423c    synthesis     -3.62     -375.4     not run    not run  not run   0.678        ABC speed script, 77,027 cells
R02  883423c    placement     -3.59     -420.8     not run    not run  not run   0.845        width 14, after repair_design, before repair_timing
R03  18a8256    placement     -0.79     -15.26     not run    not run  not run   0.901        width 13, re-pipelined RTL, 2,755 x 1,837 um core, 46.1%
R04  18a8256    placement     -0.15     -0.76      not run    not run  not run   0.901        R03's database with setup repair before legalization
R04  18a8256    global route  -0.063    not read   repaired   45       not run   0.945        stock tree, 492 hold buffers; GRT-0116 in the fit
R05  f16bfe4    placement     -0.06     -0.11      not run    not run  not run   0.932        density 0.40, scan chains, scan controls buffered
R06  41c027c    global route  -0.246    -0.246     repaired   0        not run   0.997        frozen RTL, stock tree (5.94 ns insertion, 2.18 ns skew), 856 hold buffers
R06  41c027c    detail route  not read  not read   not read   0        0         0.997        zero router violations after 16 passes and two antenna rounds (91 diodes)
R07  41c027c    clock tree    -0.016    -0.016     repaired   not run  not run   not read     own distribution on R06's placement (4.26 ns, 0.64 ns), 937 hold buffers
R08  58b7402    placement     +0.020    0          not run    not run  not run   not read     clean-clone make signoff; frozen RTL and outline, scan chains, after placement repair
R08  58b7402    detail route  -3.09     not read   +0.046     0        0         not read     clean-clone make signoff; sign-off slack, extracted; own tree of 981cd38 (3.98 ns, 0.83 ns)
R09  0eb5155    clock tree    +0.020    0          repaired   not run  not run   not read     reworked hooks on R08's placement (3.33 ns, 0.29 ns estimated), 1,133 hold buffers
R09  0eb5155    detail route  -2.78     not read   not read   0        0         not read     sign-off slack, extracted; 3.46 ns insertion, 0.61 ns skew
R10  0eb5155    ECO           +0.086    0          +0.073     n/a      376,237   not read     R06's routed database; repair on estimates, detailed route stopped (DRT-0206)
R11  fcdaf66    placement     -0.171    -1.6       not run    not run  not run   not read     clean-clone make signoff; cell slew at the Liberty limit
R11  fcdaf66    clock tree    +0.389    0          repaired   not run  not run   not read     design repair after the tree, setup repaired with 0.6 ns in hand, 1,081 hold buffers
R11  fcdaf66    detail route  -0.671    -6.64      +0.058     0        0         0.835        sign-off slack, extracted; 7,612 diodes at global route; 3.48 ns insertion, 0.60 ns skew
R12  fcdaf66    ECO           +0.087    0          +0.076     n/a      672,815   not read     R09's routed database; 599 nets changed, router's first pass stopped by hand
R13  f0cb3b0    clock tree    +0.292    0          repaired   not run  not run   not read     design repair at 50% margins, calibrated wire estimate, 930 hold buffers
R13  f0cb3b0    detail route  +0.411    0          +0.097     0        0         0.864        sign-off slack, extracted; 6,786 diodes at global route; 3.37 ns insertion, 0.51 ns skew
R14  8f42f2f    placement     -0.005    0          not run    not run  not run   not read     CI rehearsal, outline derived again (2,754 x 1,836 um core), 44.2% placed
R15  b006485    detail route  +0.460    0          +0.044     0        0         0.862        clean-clone make signoff on the current outline; 7,071 diodes; 3.42 ns insertion, 0.56 ns skew
R15T f0e6708    clock tree    not read  not read   not read   not run  not run   not read     tree-stage trials T1 to T13 on R15's placement; sink target 3.196 ns, idle 14.9% estimated
R16  4610097    clock tree    not read  not read   repaired   not run  not run   not read     groups on gate branches, pads behind gates and delay-cell pads; target 3.279 ns
R16  4610097    detail route  +0.448    0          +0.074     0        0         0.863        clean-clone make signoff; 6,330 diodes; 3.42 ns insertion, 0.52 ns skew, idle 14.4%
R17  40b2612    ECO           +0.458    0          +0.044     n/a      0         0.862        R15's routed database; 17 cells changed, router 495 to 0, eco sign-off passes but record
R16E a2b36b6    ECO           +0.449    0          +0.074     n/a      0         not read     a2b36b6 and two later versions on a copy of R16; 10 and 2, 4 and 1, 17 and 1 slew and cap pins left
R18  e2035d4    ECO           +0.448    0          +0.074     n/a      0         0.864        clean-clone make signoff, flow of 106e401 as R16; 17 buffers; SIGNOFF PASS, every own check passes
R19  c42fe01    ECO           +0.455    0          +0.071     n/a      0         not read     skew schedule applied; SRAM clock pin slew 0.67 ns at ss, electrical fails on one SRAM output
R20  730f40c    ECO           +0.448    0          +0.074     n/a      0         0.864        one clean-clone make signoff; repeats R18 exactly; SIGNOFF PASS, every own check passes
R21T fe4ea56    clock tree    not read  not read   repaired   not run  not run   not read     schedule trials sk1 to sk4 on R16's placement; sk3 taken: insertion 3.461 ns, skew 0.398 ns
R21  fe4ea56    ECO           +0.541    0          +0.086     n/a      0         0.864        schedule with a group for each SRAM clock pin; SIGNOFF PASS; idle 15.1%, window offsets -0.68/-0.70 fail
R22T 9425343    clock tree    not read  not read   repaired   not run  not run   not read     nearby-branch groups, window met again on global routes: pins -0.310 to -0.528 ns there
R22  9425343    ECO           +0.475    0          +0.078     n/a      0         0.864        clean-clone make signoff with the schedule; SIGNOFF PASS, every own check passes; release 1.0
R23T 93ef757    clock tree    not read  not read   repaired   not run  not run   not read     clock power trials C1 to C5 on R22's placement; C5 taken: target 3.257 ns, 501 pads
R23  93ef757    clock tree    not read  not read   not run    not run  not run   not read     clean-clone make signoff with gated read registers; stopped, window table clk0 -0.074 ns (FLW-0943)
R24  b078f56    ECO           +0.480    0          +0.050     n/a      0         0.853        clean-clone make signoff; SIGNOFF PASS, clock 20.61 mW, idle 12.7%; skew 0.606 ns fails, 1.1 not declared
E1   cde2aca    ECO           +0.318    0          +0.075     n/a      0         not read     ECO clock skew step on R24's routed database; 10 pads, skew 0.607 to 0.538 ns; the stage's extracted figures
R25  cde2aca    ECO           +0.469    0          +0.051     n/a      0         0.853        clean-clone make signoff with the ECO clock pads; SIGNOFF PASS with ff25df5's configuration (clock tree not compared), clock 20.69 mW, idle 12.7%, skew 0.538 ns; release 1.1, not signed off with its own configuration
R26  9018f00    detail route  not read  not read   not read   0        not read  not read     clean-clone make signoff of the AXI handshake repair; stopped, its clock pad record would have matched no pad
P1   3c56812    clock tree    not read  not read   not run    not run  not run   not read     two pads on a copy of R26's tree-stage database; frozen check 9 of 9 with the record, fails without it
R27  1785dc2    ECO           -0.246    -1.65      +0.080     n/a      0         0.859        clean-clone make signoff of 3c56812, ECO again at 1785dc2 after DPL-0033; 33 pads, skew 0.562 ns; reset ports timed through the scan bypass
R27S 9fce40f    ECO           +0.358    0          +0.080     n/a      0         0.859        sign-off of R27's database with the reset bound into the first synchronizer stages; 30 of 31, record differs (excepted endpoints)
R28  9fce40f    ECO           +0.230    0          +0.084     n/a      0         0.858        clean-clone make signoff of the repair; 13 pads, skew 0.558 ns; SIGNOFF PASS (29 checks, sign-off step run again after a stop), own clock report fails: accum_q clk1 0.254 ns off its listing
R29  f98b0a1    detail route  not read  not read   not read   0        not read  not read     repeat of R28, stopped once R28's clock report failed; checksums equal to R28's through the tree stage
T1   1b4edda    ECO           +0.230    0          +0.084     n/a      0         0.858        ECO stage with schedule pads on R28's routed database; 2 schedule pads, SIGNOFF PASS (29), every own check passes
R30  1b4edda    ECO           +0.230    0          +0.084     n/a      0         0.858        clean-clone make signoff; 13 skew and 2 schedule pads, skew 0.558 ns, clock 20.88 mW, idle 12.2%; SIGNOFF PASS, every own check passes, --release at 2582764 passes 31; release 1.2
==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================

Records of the runs that decided something: ``r01_synthesis_script.rst``, ``r02_first_placement.rst``, ``r03_placement_after_repipelining.rst``, ``r04_setup_repair_and_first_route.rst``, ``r05_placement_with_scan_chains.rst``, ``r06_first_routed_run.rst``, ``r07_own_clock_distribution.rst``, ``r08_release_build.rst``, ``r09_routed_clock_tree.rst``, ``r10_eco_on_r06.rst``, ``r11_release_build.rst``, ``r12_eco_routing_trial.rst``, ``r13_release_build.rst``, ``r15_release_build.rst``, ``r16_idle_power_tree.rst``, ``r16_bench_assertions.rst``, ``r16_release_build.rst``, ``r17_eco_routing.rst``, ``r18_eco_overloads.rst``, ``r18_release_build.rst``, ``r19_skew_schedule.rst``, ``r20_release_build.rst``, ``r21_skew_schedule.rst``, ``r22_release_build.rst``, ``r24_clock_power.rst``, ``r25_skew_eco.rst``, ``r27_axi_handshake.rst``. Worst paths: ``r06_worst_paths.rst``, ``r08_worst_paths.rst``, ``r11_worst_paths.rst``, ``r13_worst_paths.rst``, ``r16_worst_paths.rst``, ``r18_worst_paths.rst``, ``r22_worst_paths.rst``, ``r25_worst_paths.rst``, ``r30_worst_paths.rst``. ``signoff.csv`` is written by `signoff run --record` (run R30).

Rows at the tree or global route give setup after the tree and its repair. Rows at detailed route from R08 on give sign-off's slack on the extracted database, and the ECO rows give the stage's estimate after repair and the router's violations when it stopped (R10, R12), or sign-off's slack and the router's final count (R17, R18, R19; R16E, E1 and R27 give the stage's extracted figures, R27S sign-off's). R11's and R13's area is sign-off's cell_area figure. R04's global-route row gives the overflow of the first 30 rip-up iterations.
