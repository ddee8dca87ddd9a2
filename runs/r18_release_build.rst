R18: make signoff from a clean checkout, with the ECO stage
==========================================================

R18 is `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone with an empty build folder. It is the first run in which `make signoff` ends the flow with the ECO stage and judges the ECO stage's database under the design's own configuration, ``signoff/chitina_dcs.toml``, with a [frozen] table against the routed database before the ECO.

How it ran
----------

- `make finish` of commit 106e401 ran synthesis to GDS in 1 hour 43 minutes (detailed route 67 minutes). It repeats R16 exactly: the same tree target (3.279 ns, 593 pads, 3 express feeds), the same router violation counts, and the same 81 slew and 7 capacitance pins at ss.
- The clone was then moved to commit 951c7d6 and `make signoff` was started. Its ECO stage left a cell and a wire with one name, and the Yosys read-back of the hand-off netlist stopped on it::

      ERROR: Cannot add cell `\eco_overload7751' because a signal with the same name was already created

- The run was stopped there. Commit e2035d4 gives the two kinds of object different names, and `make signoff` of e2035d4 then ran the ECO stage again from the same routed database, the hand-off views with their read-back, sign-off, the own checks and the integration figures.
- Between 106e401 and e2035d4 no input of synthesis, floorplan, placement, tree or routing changed in content (``git diff`` of ``rtl/``, ``constraints/`` and the flow scripts up to routing is empty). Only the dates of ``flow/cts_repair.tcl`` and ``constraints/skew_schedule.tcl``, which had been changed and changed back, were reset by hand, so that make kept the routed database.

The ECO stage took 23 minutes with its GDS, the hand-off views with their read-back 6, sign-off 39 (DRC 2,383 s the longest check), and the own checks and integration figures about 30. The ECO itself is recorded in ``r18_eco_overloads.rst``.

Verdict
-------

::

    SIGNOFF PASS chitina_dcs: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` with ``--record``. Every own check of `make signoff` passed on the same database::

    CHECK FLOORPLAN PASS: .../eco/6_final.odb   (utilization 46.5%, aspect 1.500)
    CHECK CHAINS PASS                            (10311 scan flops, 276 lockup latches, 8 chains)
    SCAN SHIFT PASS                              (2991 shift cycles, every chain returns its pattern)
    clock_report: pass insertion 3.422 ns max over 10609 sinks (limit 3.50)
    clock_report: pass skew 0.515 ns over 10595 ordinary flops, 2.906 to 3.422, mean 3.174 (limit 0.60)
    macro_pin_slew: pass 401 driven SRAM inputs within 0.50 ns, worst u_fft/u_delay128/u_macro/clk1 0.374 ns
    hold-share: PASS: 1010 hold buffers, 10109.7 um2, 1.17% of 863643 um2 of standard cells (limit 8%)
    idle-power: PASS: idle 14.588 mW, workload 101.119 mW, ratio 14.4% (limit 15%)
    four-state: PASS: 0 core_clk cycles with an unknown control output in 7898 checked after reset (limit 0)

Figures
-------

=============================== ============================== ==============================
figure                          R16 (4610097)                  R18 (e2035d4, after the ECO)
=============================== ============================== ==============================
sign-off verdict                SIGNOFF OPEN, electrical       SIGNOFF PASS, 29 checks
setup at ss, sign-off           +0.448 ns                      +0.448 ns
hold, sign-off (worst corner)   +0.074 ns (ff)                 +0.074 ns (ff, both modes)
slew over 1.5 ns at ss          81 pins                        0 (worst 0.313 ns, an SRAM address)
capacitance over at ss          7 pins                         0
capacitance over at tt and ff   1 SRAM output (35.1 fF)        0 (worst 15.4 fF of 27.56 fF)
insertion at ss, extracted      3.422 ns                       3.422 ns
skew among flops, extracted     0.516 ns                       0.515 ns
hold buffers                    1,010 (1.17%)                  1,010 (1.17%)
idle power share                14.4%                          14.4% (14.59 of 101.12 mW)
cells added by the ECO          (no ECO)                       17 buffers, 5 diodes
standard-cell area              863,376 um2                    863,643 um2
wire length                     4,069,530 um                   4,067,800 um
IR drop, VDD and VSS            0.043%, 0.056%                 0.043%, 0.056%
=============================== ============================== ==============================

The worst setup and hold paths of each mode and corner are in ``r18_worst_paths.rst``.

Not covered
-----------

- `make signoff` at e2035d4 depends on the ECO stage only, which starts from the base variant's 5_route.odb. R18 had the base variant's 6_final.odb, the [frozen] start, only because `make finish` ran in the clone first. Alone, `make signoff` of e2035d4 stops the frozen check on the missing file, as R19 did. Commit b8e4dda adds the base finish as a prerequisite. No clean run of that commit has been made.

- The skew schedule (commit 1819634) is not in R18. Its own run is R19.
- ``signoff run signoff/chitina_dcs.toml --release -j 4`` on R18's results, in the run's clone, gave::

      SIGNOFF PASS chitina_dcs: 30 passed; not applicable: lock, rebuilt, levels, faults

  ``record`` passed against the record that R18 wrote. The clone has no locked limits beside it, so ``lock`` did not run there.
