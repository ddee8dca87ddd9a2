# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R18 after routing, fill and the ECO stage, on the 2,754 x 1,836 um core (run R20 built the same database). It is drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

Every figure below is from R20, a single `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` of commit 730f40c in a fresh clone with an empty build folder (record `runs/r20_release_build.rst`). It repeated R18 exactly: the same tree, the same ECO buffers, the same sign-off figures and the same `runs/signoff.csv`. Figures marked extracted come from the ECO stage's routed database with its extracted parasitics.

Head differs from 730f40c in three flow scripts. R21 ran head's hand-off script (its views read back) and earlier forms of the other two from a clean checkout, and no clean run of head itself has been made: the clock hook can build a skew schedule, and with the empty schedule at head its tree stage on R20's placement writes R20's database (same checksum, commit 9225371); the ECO stage also measures macro outputs at the slow corner, and on R20's routed database it selects R20's 17 nets in R20's order; and the hand-off timing models leave out the SDC's input drivers, which moved the ff model's arcs by 20 to 40 ps on R18's database. The schedule itself was built in run R21 (commit fe4ea56) and is held back (see State).

| target (specification) | limit | measured in R20 | measured by |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench |
| last sample to fit | 700 cycles | 637 | signoff bench |
| bench runs against the model | all pass | 16 of 16 items | signoff bench |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage |
| mutants caught | 85% of all, 70% of control | 30 of 30, 18 of 20 control | signoff mutants |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four_state_sim.py |
| equivalence, structure, crossings | pass | pass | signoff logic |
| final netlist against the RTL (rtl) | pass | pass, 7 of 7 (244 of 31,644 points rest on 64 random runs) | signoff rtl |
| every bench run on the synthesized and final netlists | pass | 22 of 22 | signoff gatesim |
| unchanged by the ECO: ports, logic, clock tree, pins, outline, met5 and via4 | no change | 8 of 8 unchanged | signoff frozen |
| insertion delay at ss, extracted | 3.5 ns | 3.422 ns | clock_report.tcl |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.515 ns | clock_report.tcl |
| scheduled offsets | 1.5 ns | none scheduled, macro pins -0.22 to +0.12 ns from the flops' mean (R21 with the schedule: see State) | clock_report.tcl |
| clock checks | port registers within 0.5 ns, pin slew 150 ps | 0.177 ns (core_clk at ss), 81.4 ps | signoff clocks |
| hold buffers | 8% of standard-cell area | 1.17% (1,010 buffers) | hold_share.tcl |
| idle standard-cell power | 15% of full load | 14.4% (idle 14.59 mW, full load 101.12 mW at tt) | idle_power.py |
| scan chains | 8, each returning its pattern | 8 pass (10,311 scan flops, 276 lockup latches) | scan_shift_sim.py, check_chains.tcl |
| utilization, aspect | 46%, 1.5:1 | 46.5%, 1.500 | check_floorplan.tcl |
| die area (outline goal) | 5,154,000 um2 | 5,153,909 um2 | signoff goals |
| setup at ss, extracted | 0 | +0.448 ns | signoff slack |
| hold at every corner, extracted | 0 | +0.074 ns at ff in both modes | signoff slack |
| slew and capacitance | Liberty (1.5 ns slew) | 0 pins over (19 of 19 items) | signoff electrical |
| SRAM input slew at ss, extracted | 0.5 ns | 0.374 ns worst of 401 (a clock pin) | macro_pin_slew.tcl |
| antennas, placement, grid, routing, macros, power, IR drop | pass | pass (IR drop 0.043% VDD, 0.056% VSS) | signoff layout |
| DRC, LVS | pass | pass (SRAMs are the kit's black boxes) | signoff decks |
| hand-off views read back | every view | LEF, Liberty at ss, tt and ff, netlist, both SDCs | make handoff |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS chitina_dcs, 29 checks passed | signoff |

## State

The design is signed off on R20: one `make signoff` of a clean checkout of commit 730f40c gave SIGNOFF PASS at chitina_dcs, and every own check passed on the same database (hold buffers, idle power, insertion delay, skew, four-state, scan shift, floorplan and chains, SRAM input slew). `runs/signoff.csv` is its record (equal to R18's), the worst setup and hold paths of each mode and corner are in `runs/r18_worst_paths.rst` (the same database), and `signoff/pending` is empty. `signoff run signoff/chitina_dcs.toml --release -D flow=<R20's flow folder> -j 4`, run from this checkout at commit 351fddd on R20's results, gave `SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults`, with the locked limits and R20's record compared. That is sign-off's release bar on R20, not release 1.0, which waits for the skew schedule (below).

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13 (frozen at commit 41c027c), the self-checking testbench with coverage and mutants in CI, scan, the outline (2,754 x 1,836 um core, within the outline goal), the clock structure with idle power, insertion delay and hold buffers within target (`runs/r16_idle_power_tree.rst`), and the ECO stage, which buffers the nets that the routed wires and antenna diodes overload and routes clean (`runs/r18_eco_overloads.rst`). The hand-off views are written from the ECO stage's database and read back, with SDCs that read without the sign-off tool. The integration notes (`doc/integration.rst`) give pins, clocks, budgets, resets, scan, supplies and IR drop.

Open:

- The skew schedule is not in the design, so release 1.0 has not been declared. The specification derives both clock pins of every SRAM 0.40 ns ahead of the flops' mean, for write hold at ff. Run R21 (commit fe4ea56, `runs/r21_skew_schedule.rst`) built it with a clock buffer for each SRAM clock pin, fed from beside its branch buffer, from a clean checkout: SIGNOFF PASS (setup +0.541 ns, hold +0.086 ns), SRAM input slew 0.313 ns, hold buffers 1.14%, insertion 3.441 ns, skew 0.560 ns, four-state, scan shift, floorplan and chains pass. Two own checks failed: idle power 15.1% of full load against 15% (the seven feed wires toggle while acquisition is stopped, +0.745 mW of clock power), and the window table's clock pins routed at -0.68 and -0.70 ns, more than 0.25 ns from the listed -0.40 ns (its 3,000 um feed had 0.71 of its estimated wire capacitance once extracted). Commit 351fddd empties the schedule again. The earlier attempt R19 put both pins of a macro on one buffer, and the far pin reached 0.67 ns of slew. Commit 9225371 feeds each pin's group from the earliest branch net within 400 um of the pin instead, which adds little toggling wire: with R21's entries its tree stage gave offsets of -0.40 to -0.52 ns, insertion 3.440 ns, skew 0.360 ns and about 0.3 mW more clock power (R21's feeds: 0.8 mW by the same estimate). Timed on global-route parasitics, its earliest pin reads -0.591 ns, where R21's routed pins ended up to 0.12 ns earlier than that estimate, so it may still miss the 0.25 ns tolerance once routed. It has had no full run, so the schedule stays empty at head; with the empty schedule the tree stage still writes R20's database.
- The ECO stage's check of macro outputs at the slow corner (R19 failed sign-off electrical on an SRAM read output that the timer had not reported) is in head and in R21, not in R20, where it selects the same nets.
- The antenna margin of global routing is a flat 30%, and global routing places about 6,300 diodes. Deriving the margin needs each net's global-route ratios beside the routed ones, which was not done.
- The ECO stage runs one round. A second round stopped with EST-0104 on R16, and the cause was not traced.
- The rtl check's pass rests partly on random runs (244 of 31,644 points).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification, and the bench may not reach inside the design (`runs/r16_bench_assertions.rst`).
- The delay line's read bus (`delay128_read`, about 0.2 pF a bit) gives most of the ECO stage's buffers; its placement was not examined. Guiding the units by region was not tried.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of 9fc0628 from a bare environment with an empty HOME passed in 15 minutes):

    make ci

| command | what it does |
|---|---|
| `make model-check` | holds the reference model to floating-point references |
| `make cases` | regenerates `tests/cases/` from the model |
| `make cases-check` | fails if the committed cases differ from a fresh run of the generator |
| `make place` | synthesis, floorplan and placement in ORFS with our hooks, then our placement check |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make check-chains` | walks the eight scan chains of the placed database from port to port |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above, with `signoff run --only lock,design,bench,coverage,mutants` |
| `make finish`, `make handoff` | clock tree, routing and GDS, then the hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC) |
| `make eco` | the ECO stage on the routed database, written as the flow's eco variant, which is the final database (run R18) |
| `make path-excerpts` | the worst setup and hold paths of each mode and corner from the last full sign-off run |
| `make signoff` | everything above to GDS and the ECO stage, then the hand-off views, `signoff run` in full on the ECO stage's database, our own checks on it and the integration figures (`signoff run signoff/chitina_dcs.toml -D variant=base` judges the database before the ECO) |
| `make integration-figures` | the pin, clock, supply and IR-drop figures of `doc/integration.rst` from the final database and its sign-off run |
| `make four-state`, `make idle-power`, `make hold-share`, `make scan-shift`, `make clock-report`, `make macro-pin-slew` | our own checks for the targets that signoff does not measure (the last holds SRAM inputs to 0.5 ns) |

The reference model (`model/chitina_model.py`) computes every formula of the specification with exact integers, and `model/check_model.py` compares it with floating-point transforms, CORDIC references and known fits, including a drift through a turn and a converter offset.
