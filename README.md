# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R16 (the clean-checkout build of commit 4610097 on the 2,754 x 1,836 um core) after routing and fill, drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

R16 is `make signoff` run in a fresh clone of commit 4610097 with an empty build folder (record `runs/r16_release_build.rst`), on the current 2,754 x 1,836 um core. R15 is the same for commit b006485, and R17 the ECO stage on R15's routed database (`runs/r17_eco_routing.rst`). Figures marked extracted come from the routed database with its extracted parasitics. Commits after 4610097 change the ECO stage, the documents and one comment in `flow/pins.tcl`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench, R16 (4610097) |
| last sample to fit | 700 cycles | 637 | signoff bench, R16 |
| bench runs against the model | all pass | 16 of 16 items | signoff bench, R16 |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage, R16 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants, R16 |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four-state simulation, R15 |
| equivalence, structure, crossings | pass | pass | signoff logic, R16 |
| final netlist against the RTL (rtl) | pass | pass, 7 of 7 (244 of 31,644 points rest on random runs) | signoff rtl, R16 |
| every bench run on the synthesized and final netlists, four starts | pass | 22 of 22 | signoff gatesim, R16 |
| setup at ss after placement, estimated | within 5% of the period (-0.6 ns) | -0.005 ns (R14, current outline), -0.171 ns (R11), +0.020 ns (R08) | flow report |
| sink arrival target after the tree (97th percentile), estimated | below the insertion limit | 3.279 ns (R16), 3.232 ns (R15) | flow log FLW-0947 |
| insertion delay at ss, extracted | 3.5 ns | 3.422 ns (R16), 3.418 ns (R15) | clock_report.tcl |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.516 ns (R16), 0.562 ns (R15) | clock_report.tcl |
| scheduled offsets | 1.5 ns | none scheduled, macro pins -0.22 to +0.12 ns from the flops' mean | clock_report.tcl, R16 |
| clock checks (signoff clocks) | port registers within 0.5 ns, pin slew 150 ps | pass | signoff clocks, R16 |
| hold buffers | 8% of standard-cell area | 1.17% (1,010 buffers) in R16, 0.91% in R15 | hold_share.tcl |
| idle standard-cell power | 15% of full load | 14.4% (idle 14.59 mW, full load 101.12 mW at tt) in R16, 16.7% in R15 | idle_power.py |
| scan chains | 8, each returning its pattern | 8 pass | scan_shift_sim.py and check_chains.tcl, R15 |
| utilization, aspect | 46%, 1.5:1 | 46.5% routed (R15) on the 2,754 x 1,836 um core | check_floorplan.tcl |
| global route overflow | 0 | 0 | flow, R16 |
| setup at ss, extracted (signoff slack) | 0 | +0.448 ns (R16), +0.460 ns (R15) | signoff slack |
| hold at every corner, extracted | 0 | +0.074 ns at ff in both modes (R16) | signoff slack |
| slew and capacitance (signoff electrical) | Liberty (1.5 ns slew) | R16: 81 slew and 7 capacitance pins at ss, one SRAM output over its limit at tt and ff; R15 with the ECO: pass | signoff electrical, R16 and R17 |
| SRAM input slew at ss, flow extraction | 0.5 ns | 0.406 ns worst of 401 (R15) | macro_pin_slew.tcl |
| antennas, placement, grid, routing, macros, power, IR drop | pass | pass | signoff layout, R16 |
| DRC, LVS | pass | pass (SRAMs are the kit's black boxes, density not checked) | signoff decks, R16 |
| sign-off verdict | SIGNOFF PASS | R16: SIGNOFF OPEN, 27 checks pass, electrical open; R15 with the ECO (R17): SIGNOFF FAIL on the record check alone, every judged check passing | R16, R17 |

## State

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13, the self-checking testbench with coverage and mutants in CI, the flow through placement with scan chains, RTL freeze at commit 41c027c, and the outline (2,754 x 1,836 um core, 5,153,909 um2 die, commit 8f42f2f, within the outline goal of the limits). R16, a full `make signoff` from a clean checkout, meets setup and hold at every corner in both modes, and hold buffers (1.17%), idle power (14.4%) and insertion delay (3.422 ns) on the same run (`runs/r16_idle_power_tree.rst`). The ECO stage now routes: on R15's routed database it buffered or resized 17 cells, routed to zero violations, and its own sign-off run passed every check it judged, electrical included (`runs/r17_eco_routing.rst`). `runs/signoff.csv` is R16's record, and the worst setup and hold paths of each mode and corner are in `runs/r16_worst_paths.rst`. Unit placement is stated in the specification (Floorplan) as read from R15's placement, without region guides.

Open, with each miss in `signoff/pending`:

- Slew and capacitance on R16: 81 slew and 7 capacitance pins at ss and one SRAM read output over its own limit at tt and ff. The repair at global route with the diodes in place buffered 37 nets on placement estimates, which the routed wires and 95 later diodes exceeded. The ECO stage, which mended the same class on R15, has not yet run on R16. From this commit on, `make signoff` ends the flow with the ECO stage, and sign-off, the hand-off views and the own checks read its database. `signoff/chitina_dcs.toml` judges that database with a [frozen] table against the routed database before the ECO, so `runs/signoff.csv` needs a new record from such a run.
- The antenna margin is a flat 30%, and global routing still places 6,300 to 7,100 diodes. Deriving the margin needs each net's global-route ratios beside the routed ones, which was not done.
- The rtl check's pass rests partly on random runs (244 of 31,644 points).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification, and the bench may not reach inside the design (`runs/r16_bench_assertions.rst`).
- Guiding the units by region was not tried.

The design is not signed off: R16's verdict is SIGNOFF OPEN on electrical alone, and the run that closed electrical (R15 with the ECO) has 16.7% idle power.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of 8f42f2f with an empty HOME passed in 18 minutes, run R14):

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
| `make eco` | the ECO stage on the routed database, written as the flow's eco variant, which is the final database (routed clean on R15, run R17) |
| `make path-excerpts` | the worst setup and hold paths of each mode and corner from the last full sign-off run |
| `make signoff` | everything above to GDS and the ECO stage, then `signoff run` in full on the ECO stage's database and our own checks on it (`signoff run signoff/chitina_dcs.toml -D variant=base` judges the database before the ECO) |
| `make four-state`, `make idle-power`, `make hold-share`, `make scan-shift`, `make clock-report`, `make macro-pin-slew` | our own checks for the targets that signoff does not measure (the last holds SRAM inputs to 0.5 ns) |

The reference model (`model/chitina_model.py`) computes every formula of the specification with exact integers, and `model/check_model.py` compares it with floating-point transforms, CORDIC references and known fits, including a drift through a turn and a converter offset.
