# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R08 (the clean-checkout build of commit 58b7402, frozen RTL of 41c027c) after routing and fill, drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

R08 is `make signoff` run to its verdict in a fresh clone of commit 58b7402 with an empty build folder. R09 is the tree, routing and finish of commit 0eb5155 (the current clock hooks) on R08's placement. Figures marked extracted come from the routed database with its extracted parasitics.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench, R08 (58b7402) |
| last sample to fit | 700 cycles | 637 | signoff bench, R08 |
| bench runs against the model | all pass | 16 of 16 items | signoff bench, R08 |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage, R08 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants, R08 |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four-state simulation, R08 |
| equivalence, structure, crossings | pass | pass | signoff logic, R08 |
| final netlist against the RTL (rtl) | pass | fail in R08's full run; pass (7 of 7) on R08's database once merged registers are listed under [[retimed]] (bde78aa) | signoff rtl |
| every bench run on the synthesized and placed netlists, four starts | pass | 22 of 22 | signoff gatesim, R08 |
| setup at ss after the tree and repair | 0 | -0.150 ns (R08), +0.020 ns (R09) | flow report |
| insertion delay at ss, extracted | 3.5 ns | 3.983 ns (R08), 3.459 ns (R09) | clock_report.tcl |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.832 ns (R08), 0.613 ns (R09) | clock_report.tcl |
| scheduled offsets | 1.5 ns | none scheduled, macro pins -0.18 to +0.10 ns from the flops' mean | clock_report.tcl, R08 |
| clock checks (signoff clocks) | port registers within 0.5 ns, pin slew 150 ps | R08: port skew pass (0.18 ns core_clk), pin slew 299 ps (50 pins); R09: pass | signoff clocks |
| hold buffers | 8% of standard-cell area | 1.06% (995 buffers) | hold_share.tcl, R08 |
| idle standard-cell power | 15% of full load | 14.6% (idle 14.80 mW, workload 101.08 mW at tt) | idle_power.py, R08 |
| scan chains | 8, each returning its pattern | 8 pass, 276 lockup latches | scan_shift_sim.py and check_chains.tcl, R08 |
| utilization, aspect | 46%, 1.5:1 | 46.1% on the 2,812 x 1,875 um core, 1.5 | signoff size and check_floorplan.tcl, R08 |
| global route overflow | 0 | 0 (R08, R09) | flow |
| setup at ss, extracted (signoff slack) | 0 | -3.09 ns, 108 endpoints (R08); -2.78 ns, 86 endpoints (R09) | signoff slack |
| hold at every corner, extracted | 0 | +0.046 ns at ff | signoff slack, R08 |
| slew and capacitance (signoff electrical) | Liberty and 0.5 ns | 8,364 slew and 19 capacitance misses at ss (R08), 8,538 and 19 (R09) | signoff electrical |
| antennas, placement, grid, routing, macros, power, IR drop | pass | pass (static drop 1.0 mV) | signoff layout, R08 |
| DRC, LVS | pass | pass (SRAMs are the kit's black boxes, density not checked) | signoff decks, R08 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (rtl failed; slack, clocks, electrical open) | R08 |

## State

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13, the self-checking testbench with coverage and mutants in CI, the flow through placement with scan chains, RTL freeze at commit 41c027c with the outline from R06's routed cell area (2,812 x 1,875 um core, 5,369,400 um2 die), and a full `make signoff` from a clean checkout to its verdict in both modes at ss, tt and ff (R08). `runs/signoff.csv` is R08's record, and the worst setup and hold paths of each mode and corner are in `runs/r08_worst_paths.rst`.

Open, with each miss in `signoff/pending`:

- Setup at ss misses by 2.78 ns (R09) on the fit's paths from its 97-bit adder into a clock-gate enable and into the sign test, and slew and capacitance miss on the nets that antenna diodes loaded after the last repair. The flow does not repair after global routing. The ECO stage (`flow/eco.tcl`, `make eco`) closes setup on the estimates of R06's database, but its detailed routing did not converge (run R10), so no database has been mended by it.
- Skew among ordinary flops is 0.613 ns against 0.6 ns after routing (R09). Insertion delay (3.459 ns) and signoff's clock checks pass on R09, but no full sign-off run has been made with the current hooks.
- The rtl check passes on R08's database only since the [[retimed]] list of bde78aa, so its pass rests partly on random runs (247 of 31,644 points).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification.

The design is not signed off.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of 9e66344 with an empty HOME passed in 17 minutes):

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
| `make eco` | the ECO stage on the routed database, written as the flow's eco variant (does not yet route, see run R10) |
| `make path-excerpts` | the worst setup and hold paths of each mode and corner from the last full sign-off run |
| `make signoff` | everything above to GDS, then `signoff run` in full and our own checks |
| `make four-state`, `make idle-power`, `make hold-share`, `make scan-shift`, `make clock-report` | our own checks for the targets that signoff does not measure |

The reference model (`model/chitina_model.py`) computes every formula of the specification with exact integers, and `model/check_model.py` compares it with floating-point transforms, CORDIC references and known fits, including a drift through a turn and a converter offset.
