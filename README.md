# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R18 (a clean checkout built by `make finish` and then `make signoff`, on the 2,754 x 1,836 um core) after routing, fill and the ECO stage, drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

Every figure below is from R18, `make finish` and then `make signoff` run in a fresh clone with an empty build folder (record `runs/r18_release_build.rst`). Its flow stages are those of commit 106e401 and its ECO stage, hand-off views, sign-off and own checks those of commit e2035d4. No input of the stages up to routing differs between the two. Figures marked extracted come from the ECO stage's routed database with its extracted parasitics. Every script, constraint and RTL file at head equals commit e2035d4's except one prerequisite in the Makefile (commit b8e4dda): R18 ran `make finish` and then `make signoff` in its clone, and `make signoff` at e2035d4 alone does not build the base variant's final database that sign-off's [frozen] table reads, as R19 showed. At head `make signoff` runs both steps, but no clean run of head has been made. The skew schedule was applied and held back again in between, for its own run R19 (see State).

| target (specification) | limit | measured in R18 | measured by |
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
| scheduled offsets | 1.5 ns | none scheduled in R18, macro pins -0.22 to +0.12 ns from the flops' mean | clock_report.tcl |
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

The design is signed off on R18: `make finish` and then `make signoff` in a clean checkout gave SIGNOFF PASS at chitina_dcs, and every own check of the target passed on the same database. A single `make signoff` of a clean checkout of head, which now runs the same two steps, is still to be shown. `runs/signoff.csv` is R18's record, the worst setup and hold paths of each mode and corner are in `runs/r18_worst_paths.rst`, and `signoff/pending` is empty.

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13 (frozen at commit 41c027c), the self-checking testbench with coverage and mutants in CI, scan, the outline (2,754 x 1,836 um core, within the outline goal), the clock structure with idle power, insertion delay and hold buffers within target (`runs/r16_idle_power_tree.rst`), and the ECO stage, which buffers the nets that the routed wires and antenna diodes overload and routes clean (`runs/r18_eco_overloads.rst`). The hand-off views are written from the ECO stage's database and read back, with SDCs that read without the sign-off tool. The integration notes (`doc/integration.rst`) give pins, clocks, budgets, resets, scan, supplies and IR drop.

Open:

- The skew schedule (every SRAM clock pin 0.40 ns ahead of the flops' mean, for hold at ff on the macro inputs, commit 1819634) is not in the design. Its own run R19 (commit c42fe01, `runs/r19_skew_schedule.rst`) drove both clock pins of each SRAM from one buffer, and their slew reached 0.67 ns at ss (u_rotacc/u_bins/u_macro/clk0) against the 0.5 ns SRAM input limit. Sign-off electrical also failed there on one SRAM read output (u_fft/u_delay128/u_macro/dout1[0], 28.43 fF against 27.56 fF at ss), which the ECO stage's margin, on slew only, does not cover. `constraints/skew_schedule.tcl` therefore lists no offset.
- Release 1.0 has not been made. `signoff run signoff/chitina_dcs.toml --release` on R18's results gave `SIGNOFF PASS chitina_dcs: 30 passed; not applicable: lock, rebuilt, levels, faults`, with `record` now compared against R18's own record. It ran in the run's clone, where no locked limits lie beside the project, so the lock comparison did not run there.
- The antenna margin of global routing is a flat 30%, and global routing places about 6,300 diodes. Deriving the margin needs each net's global-route ratios beside the routed ones, which was not done.
- The ECO stage runs one round. A second round stopped with EST-0104 on R16, and the cause was not traced.
- The rtl check's pass rests partly on random runs (244 of 31,644 points).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification, and the bench may not reach inside the design (`runs/r16_bench_assertions.rst`).
- Guiding the units by region was not tried.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of 0b854ed from a bare environment with an empty HOME passed in 14 minutes):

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
