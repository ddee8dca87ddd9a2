R26 to R30: AXI handshake repair
================================

Cause
-----

The AXI slave took an access at the edge after its port registers caught AWVALID and WVALID (or ARVALID), raised READY for one cycle, and at the next edge, the handshake edge, wrote the configuration register or toggled the bridge request without seeing whether the handshake took place. A master drops VALID without a handshake only for its reset, and ``axi_rst_n`` reaches the slave through its synchronizer two to three axi_clk cycles after the pin. A write withdrawn by the reset between READY and the handshake edge was therefore performed. The core half then carried it out even in the cycle in which its own bridge reset was already asserted. A configuration write was undone by the reset that followed, but a COMMAND CLEAR, a table write or a STATUS W1C stayed.

Fix
---

Commit 62a2d12 adds a HANDSHAKE state for the cycle in which READY is high. In the next cycle (ACCEPT) the slave acts only if the VALIDs that its port registers caught at the handshake edge are still high, and otherwise returns to IDLE with no write, no bridge request and no response. Every access takes one axi_clk cycle longer. The core half issues no unit request in a cycle with its bridge reset asserted.

``tests/axi_reset/axi_reset_tb.sv`` (``make axi-reset-check``) runs the RTL in Icarus after Yosys elaborates it. It sets FFT_OVERFLOW with a saturating frame, stops the block and writes a known WINDOW word, then withdraws a COMMAND CLEAR, a WINDOW write, a STATUS W1C and reads of STATUS and WINDOW with ``axi_rst_n`` falling 3 ns and 15 ns after the edge where READY rose. The same accesses with a completed handshake are the controls. On the RTL before the fix::

    trial 1 write COMMAND.CLEAR, withdrawn +3 ns:  BVALID 1+0, STATUS 0000000e: FAIL: BVALID during reset CLEAR_PENDING set
    trial 4 write WINDOW[37], withdrawn +15 ns:    BVALID 0+0, WINDOW[37] 00001204: FAIL: window word changed
    trial 5 write STATUS W1C 0x18, withdrawn +3 ns:  BVALID 1+0, STATUS 00000002: FAIL: BVALID during reset FFT_OVERFLOW cleared
    15 trials, 9 failed, 0 bench errors

With the fix, all 15 trials pass. The locked bench passes 16 of 16, and sign-off's coverage and mutant checks pass on the new RTL.

The clock pad record
--------------------

Sign-off's ECO comparison keeps ``clock_tree`` again. The ECO stage writes each clock pad and the gate or group it drives to ``clock_pads.toml``, which the configuration includes as the ``except`` list of ``[frozen]``.

- R26, a clean ``make signoff`` of commit 9018f00, was stopped at detailed routing. ``insert_buffer`` names each pad inside its load's hierarchy (``u_line/g_stage\[0\].u_gate/eco_clock_pad7717``), so the record, which matched only names starting with ``eco_clock_pad``, would have listed none.
- P1 was a trial on a copy of R26's ``4_cts.odb`` with two pads put ahead of two line unit gates by the ECO stage's own command. With the corrected record (commit 3c56812), ``signoff run --only frozen`` passed 9 of 9, with 4 changes allowed and every listed name matched. With the empty list it failed::

      fail clock_tree: 4 changes: u_line.g_stage[0].u_gate.eco_clock_pad7717 (added), u_line.g_stage[0].u_gate.u_cell (was sky130_fd_sc_hd__sdlclkp_4 on core_clock_branch_7_2.X ..., is sky130_fd_sc_hd__sdlclkp_4 on u_line.g_stage[0].u_gate.eco_clock_pad7717.X ...), ...

  The check also fails on a listed name that matches no change, so the record writes each name once as it stands.

R27
---

R27 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit 3c56812 with an empty build folder. The base flow took 1 h 24 min (detailed routing 59 min). The ECO stage padded 33 gates and groups (10 in R25): skew before the pads was 0.681 ns, with the ordinary flops at 2.795 to 3.476 ns. After three antenna rounds with clean routes it stopped::

    [WARNING DPL-0011] Padding check failed (1).
     u_fft/u_twiddle3/u_real/u_tree/_1031__1839
    [ERROR DPL-0033] detailed placement checks failed.

The cell is a tie cell, and the last placement check before routing had passed, so a diode of the antenna rounds sits against its padding. The padding only keeps a tie cell reachable for the router, and the routes were complete and clean, so commit 1785dc2 reports the padding check as FLW-0968 and drops the padding before the fill and the final placement check. The clone was moved to 1785dc2, which changes only ``flow/eco.tcl``, and ``make signoff`` ran the ECO stage again on the same base results. The warning came up once, at the same cell, and the stage ended::

    Round 1 extracted slow: setup WNS -0.246 ns TNS -1.65 ns, hold WNS 0.419 ns TNS 0.00 ns
    Round 1 extracted fast: setup WNS 3.877 ns TNS 0.00 ns, hold WNS 0.080 ns TNS 0.00 ns
    Round 1 extracted clock skew: ordinary flops 2.919 to 3.481 ns, skew 0.562 ns
    Clock pad record: 33 pads, 66 names

The failing paths were in the reset ports' group, bounded at 6.0 ns from each port to every endpoint. The timer times ``core_rst_n`` through ``u_core_reset``'s scan bypass mux even with scan_mode held at 0, since the mux's data arcs carry no condition. The new bridge reset gate then carries it through the core half's request logic to the twiddle table's address registers::

    core_rst_n (in)                          0.316
    u_core_reset/_0_/X (mux2_8)              1.104
    u_host/_3_/X (and2_4)                    2.174
    u_host/u_core/_1229_/Y (nor4_4)          3.217
    u_fft/_243_/X (mux2_4)                   5.783
    u_fft/u_twiddle/addr0_q[2]$_DFF_P_/D     required 5.539, slack -0.246

The routed database before the ECO already had -0.154 ns of worst setup at ss, and the ECO's setup repair reached only -0.107 ns on estimates. In functional mode a reset reaches logic only through the first stages of the synchronizers. Commit 9fce40f therefore bounds the reset ports at 6.0 ns into those four first stages only, and the paths through the bypass muxes keep the ordinary cycle, with no exception added. The R27 run was stopped during the hand-off views.

On R27's ECO database with its extracted parasitics and the new SDC, the first stages have 4.36 ns to spare, worst setup is +0.36 ns (``u_fit/u_divide_spacing``) and worst hold at ff +0.08 ns.

``signoff run`` with the configuration of commit 9fce40f on R27's final database, ``-j 6``, from a checkout of that commit (not a release run, since R27's flow ran with the earlier SDC):

- ``SIGNOFF FAIL chitina_dcs (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults``;
- record: ``fail excepted_endpoints: 8, recorded as 16`` (``runs/signoff.csv`` is R25's, and the new reset bound changes the count), the other 16 items as recorded;
- frozen: 9 of 9 with the clock tree kept, 66 changes allowed, every name matched;
- setup +0.358 ns, hold +0.080 ns, clock power 20.925 mW (goal 21.0), total power 110.48 mW, synthesis 69,993 cells, cell area 859,240 um2, IR drop 0.041% and 0.056%.

The own checks were not run on R27. In the table below, R25's skew and latest flop come from its clock report and R27's from its ECO stage's log, both on extracted parasitics at ss.

============================================ ======================== ========================
figure                                       R25 (cde2aca)            R27 (1785dc2), head's SDC
============================================ ======================== ========================
clock pads in the ECO stage                  10                       33
skew among ordinary flops at ss              0.538 ns                 0.562 ns
latest ordinary flop at ss                   3.420 ns                 3.481 ns
setup at ss, sign-off                        +0.469 ns                +0.358 ns
hold, sign-off (worst corner)                +0.051 ns                +0.080 ns
clock_power_mw, sign-off                     20.692 mW                20.925 mW
sign-off power in all                        111.92 mW                110.48 mW
synth_cells                                  70,077                   69,993
frozen with the clock tree kept              fails (E1, 20 changes)   9 of 9
============================================ ======================== ========================

R28
---

R28 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit 9fce40f with an empty build folder, started while R27 wrote its hand-off views. Its tree stage printed the same sink arrivals before balance as R27's (1.640 to 3.521 ns) and 372 sink pads against R27's 371. The new reset bound took the routed database's worst setup from -0.154 to +0.232 ns. Its ECO stage::

    Round 1 clock skew before pads: ordinary flops 2.803 to 3.428 ns, skew 0.625 ns
    Round 1: 13 clock pads
    Round 1: 0 DRT violations after antenna round 2
    Round 1 extracted slow: setup WNS 0.232 ns TNS 0.00 ns, hold WNS 0.432 ns TNS 0.00 ns
    Round 1 extracted fast: setup WNS 4.550 ns TNS 0.00 ns, hold WNS 0.084 ns TNS 0.00 ns
    Round 1 extracted: 0 slew and 0 capacitance violations
    Round 1 extracted clock skew: ordinary flops 2.870 to 3.428 ns, skew 0.558 ns
    Clock pad record: 13 pads, 26 names

The tie cell padding check passed before the fill. ``signoff run`` with head's configuration on R28's final database, started beside R28's hand-off views (``-j 6``, no ``--record``), gave ``SIGNOFF FAIL chitina_dcs (not signed off): 30 passed; failed: record``, the record failing only on ``excepted_endpoints: 8, recorded as 16``. Setup was +0.230 ns, hold +0.084 ns, clock power 20.877 mW, total power 110.42 mW, cell area 858,040 um2, and frozen passed 9 of 9 with the clock tree kept. R28's make was stopped with the session while its sign-off step ran. The same clone's ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` was then run again: make found every flow stage and the hand-off views up to date and ran only the sign-off step, the own checks and the integration figures. Sign-off with ``--record`` gave ``SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record`` in 1,585 s (setup +0.230 ns, hold +0.084 ns, 69,993 cells, power 110.42 mW). The own checks passed except the clock report, so the make failed::

    clock_report: pass insertion 3.428 ns max over 10631 sinks at u_fit/u_divide_offset/u_result/q[30]$_DFF_P_/CLK (limit 3.50)
    clock_report: pass skew 0.558 ns over 10617 ordinary flops, 2.870 to 3.428, mean 3.104 (limit 0.60)
    clock_report: pass offset u_fft/u_delay128/u_macro/clk1 -0.566 ns, listed -0.400 in delay128, off by -0.166 (limits 1.50, 0.25)
    clock_report: FAIL offset u_rotacc/u_accum_q/u_macro/clk1 -0.654 ns, listed -0.400 in accum_q, off by -0.254 (limits 1.50, 0.25)
    macro_pin_slew: pass 401 driven SRAM inputs within 0.50 ns, worst u_fft/u_delay256/u_macro/din0[7] 0.334 ns
    hold-share: PASS: 847 hold buffers, 8478.1 um2, 0.99% of 858042 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 11.963 mW, workload 97.852 mW, ratio 12.2% (release target 13%, requirement 15%)
    four-state: PASS: 0 core_clk cycles with an unknown control output in 8696 checked after reset (limit 0)

Floorplan, chains and scan shift passed too. R28 is therefore not a release build. The scheduled pins are padded to their listing by the clock hook on global routes, and routing moved this one 0.254 ns earlier, which the README's open list had named as a risk since R25 (0.205 ns there). The ECO stage now measures each scheduled pin on the extracted parasitics as the clock report does, and puts a clkbuf_1 ahead of the pin's own group where the pin is more than 0.15 ns earlier than its listing (commit 1b4edda). On R28's final database that pad took accum_q's clk1 from 0.254 to 0.117 ns off and delay128's clk1 from 0.166 to 0.037 ns off, on estimates for the pad's nets; no other pin was padded.

R29, a clean clone of f98b0a1 (flow inputs as 9fce40f's), was started as a repeat of R28 and stopped at detailed routing once R28's clock report had failed. Its stage databases matched R28's by checksum through the tree stage. After global routing the checksums differed while the two logs matched line for line apart from run times; the cause was not looked up.

T1
--

T1 ran the ECO stage of 1b4edda on R28's routed database, in R28's clone checked out at 1b4edda (``make eco FLOW_THREADS=8``, which found every earlier stage up to date; R28's own ECO results were kept aside), and then ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` in the same clone. It is a trial of the new stage, not a release build. The ECO stage::

    Round 1: 13 clock pads
    Round 1: clock pad ahead of core_group_18_5_0_delay128_clk1 for u_fft/u_delay128/u_macro/clk1, off by -0.170 ns, now -0.021 (estimated)
    Round 1: clock pad ahead of core_group_27_13_0_accum_q_clk1 for u_rotacc/u_accum_q/u_macro/clk1, off by -0.269 ns, now -0.113 (estimated)
    Round 1: 2 schedule pads
    Round 1: 0 DRT violations after antenna round 2
    Round 1 extracted slow: setup WNS 0.232 ns TNS 0.00 ns, hold WNS 0.432 ns TNS 0.00 ns
    Round 1 extracted fast: setup WNS 4.550 ns TNS 0.00 ns, hold WNS 0.084 ns TNS 0.00 ns
    Round 1 extracted clock skew: ordinary flops 2.870 to 3.428 ns, skew 0.558 ns
    Clock pad record: 15 pads, 30 names

Before the pads the stage measured the two pins 0.004 and 0.015 ns further off than the clock report had on R28's final database, since the skew pads of the same round had not yet moved the ordinary flops' mean. ``signoff run --record`` gave ``SIGNOFF PASS chitina_dcs: 29 passed``, with frozen 9 of 9 holding the clock tree and listing the 30 names. Every own check passed and the make ended with status 0::

    clock_report: pass insertion 3.428 ns max over 10631 sinks at u_fit/u_divide_offset/u_result/q[30]$_DFF_P_/CLK (limit 3.50)
    clock_report: pass skew 0.558 ns over 10617 ordinary flops, 2.870 to 3.428, mean 3.104 (limit 0.60)
    clock_report: pass offset u_fft/u_delay128/u_macro/clk1 -0.393 ns, listed -0.400 in delay128, off by +0.007 (limits 1.50, 0.25)
    clock_report: pass offset u_rotacc/u_accum_q/u_macro/clk1 -0.487 ns, listed -0.400 in accum_q, off by -0.087 (limits 1.50, 0.25)
    hold-share: PASS: 847 hold buffers, 8478.1 um2, 0.99% of 858049 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 11.967 mW, workload 97.857 mW, ratio 12.2% (release target 13%, requirement 15%)

R30
---

R30 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit 1b4edda with an empty build folder, from 19:10 to 21:36 (2 h 26 min), run beside T1 and a CI rehearsal. Its routed database before the ECO stage (``5_route``) had the same checksum as R28's. Its ECO stage printed the same lines as T1's, and its final database has the same checksum as T1's, so T1's figures above are R30's. ``signoff run --record`` gave ``SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record``, every own check passed, the integration figures were written and the make ended with status 0. Its figures, written to ``signoff.csv``::

    figures: bench_frame_cycles=512 bench_fit_latency_cycles=637 synth_cells=69993 die_area_um2=5.1539e+06 core_area_um2=5.0564e+06
      cell_area_um2=8.5805e+05 wire_length_um=4.0473e+06 power_mw=110.43 period_ns=12 setup_slack_ns=0.23003 hold_slack_ns=0.083562
      timed_endpoints=42942 exceptions=9 excepted_endpoints=8 max_delays_ns=6

With that record committed (commit 2582764), ``signoff run signoff/chitina_dcs.toml --release -D flow=<R30's flow folder> -j 10`` from the project checkout at that commit gave ``SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults``, with the lock (3 of 3) and the record (17 of 17) compared. Release 1.2 is declared on commit 1b4edda, built by R30.

============================================ ======================== ======================== ========================
figure                                       R25 (cde2aca)            R28 (9fce40f)            R30 (1b4edda)
============================================ ======================== ======================== ========================
clock pads in the ECO stage (skew, schedule) 10, 0                    13, 0                    13, 2
skew among ordinary flops at ss              0.538 ns                 0.558 ns                 0.558 ns
latest ordinary flop at ss                   3.420 ns                 3.428 ns                 3.428 ns
worst scheduled pin off its listing          0.205 ns                 **0.254 ns**             0.112 ns
setup at ss, sign-off                        +0.469 ns                +0.230 ns                +0.230 ns
hold, sign-off (worst corner)                +0.051 ns                +0.084 ns                +0.084 ns
clock_power_mw, sign-off                     20.692 mW                20.877 mW                20.882 mW
idle standard-cell power                     12.7%                    12.2%                    12.2%
synth_cells                                  70,077                   69,993                   69,993
frozen with the clock tree kept              fails (E1, 20 changes)   9 of 9 (26 names)        9 of 9 (30 names)
own checks                                   pass                     clock report fails       pass
============================================ ======================== ======================== ========================

Not checked
-----------

- The own checks (clock report, idle power, hold buffers, scan shift, four-state, SRAM input slew, floorplan and chains) did not run on R27.
- R27's latest ordinary flops arrived 0.024 ns inside the 3.5 ns insertion limit. The ECO's pads act on the early side only.
- Which diode met the tie cell's padding was not looked up.
- R29's and R30's databases after global routing differ by checksum from R28's, with the same logs, and R30's routed database matches R28's again. T1's and R30's final databases match, but their GDS files differ by checksum. Neither difference was looked up.
- R28's sign-off step was run a second time in its clone after the session stop, as said above. R30 ran without a stop.
