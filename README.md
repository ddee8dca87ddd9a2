# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R06 (frozen RTL of commit 41c027c) after routing and fill, drawn by `scripts/layout_picture.py` (cells only, no wires). Pins are red.

## Targets and results

Figures from runs R06 and R07 are read on databases before detailed routing, with parasitics estimated from placement. They are estimates until the routed database is extracted.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench, 41c027c |
| last sample to fit | 700 cycles | 637 | signoff bench, 41c027c |
| bench runs against the model | all pass | 11 of 11 | signoff bench, 41c027c |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage, f16bfe4 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants, f16bfe4 |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four-state simulation, 41c027c |
| equivalence, structure, crossings | pass | pass (structure after its allowances in 981cd38) | signoff logic on R06 after global routing |
| every bench run on the synthesized and placed netlists, four starts | pass | 22 of 22 | signoff gatesim on R06 after global routing |
| synthesized cells | 114,000 (1.5 x 76,000) | 70,106 at width 13 | R03, 18a8256 |
| setup at ss after placement | WNS no worse than -0.6 ns | -0.06 ns (TNS -0.11 ns) | R05, 91076f9 |
| setup at ss after the tree and repair | 0 | -0.246 ns (R06), -0.016 ns (R07) | R06 97a31f8, R07 981cd38 |
| insertion delay at ss | 3.5 ns | 5.55 ns (R06 routed, extracted), 4.26 ns (R07 tree, estimated) | clock_report.tcl |
| skew among ordinary flops at ss | 0.6 ns | 2.16 ns (R06 routed, extracted), 0.64 ns (R07 tree, estimated) | clock_report.tcl |
| scheduled offsets | 1.5 ns | none scheduled, macro pins -0.08 to +0.11 ns from the flops' mean | R07, 981cd38 |
| hold buffers | 8% of standard-cell area | 0.90% (856 buffers) | hold_share.tcl on R06 routed |
| idle standard-cell power | 15% of full load | 11.4% (idle 11.57 mW, workload 101.16 mW at tt) | idle_power.py on R06 routed, extracted |
| scan chains | 8, each returning its pattern | 8 pass, 276 lockup latches | scan_shift_sim.py on R06 routed |
| utilization, aspect | 46%, 1.5:1 | 48.0% on the 2,755 x 1,837 um core of R06, 1.501 | check_floorplan.tcl on R06 |
| global route overflow | 0 | 0 | R06 |
| setup at ss, extracted (signoff slack) | 0 | -1.20 ns, 117 of 21,338 endpoints | signoff timing on R06 |
| hold at ss and ff, extracted (signoff slack) | 0 | +0.078 ns | signoff timing on R06 |
| slew and capacitance (signoff electrical) | Liberty and 0.5 ns | 8,587 slew and 19 capacitance misses at ss | signoff timing on R06 |
| clock checks (signoff clocks) | port registers within 0.5 ns, pin slew 150 ps | 1.13 ns, 412 ps | signoff timing on R06 |
| antennas, placement, grid, routing, macros, power | pass | pass | signoff layout on R06 |
| DRC, LVS (signoff decks) | pass | pass (DRC 56 minutes, LVS 27 minutes; SRAMs are the kit's black boxes, density not checked) | signoff decks on R06 |
| IR drop | specification | no verdict (the run stopped before its VSS analysis ended) | signoff layout on R06 |

## State

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13, the self-checking testbench with coverage and mutants in CI, and the flow through placement with scan chains, whose placed timing at ss is within 0.06 ns of the period (run R05). The RTL is frozen at commit 41c027c, and the outline (2,812 x 1,875 um core, 5,369,400 um2 die) follows from R06's routed cell area.

Open:

- R06 reached GDS: detailed routing to zero violations after 16 passes (78 minutes at 12 threads), two rounds of antenna repair (89 and 2 diodes) each routed again to zero, fill, extraction and the GDS merge, 2 hours 46 minutes from synthesis. On it the sign-off command's timing group failed on setup, slew, capacitance and clock checks (all in `signoff/pending`), antennas, placement, grid, routing, macros and power passed, and IR drop and the deck group (DRC, LVS) had not reached a verdict at landing, so the design has no full `signoff run` yet, `make signoff` has not been run to its verdict, and `runs/signoff.csv` does not exist. The hand-off script (`flow/handoff.tcl`) has not run.
- Timing on R06's extracted parasitics misses setup by 1.20 ns at ss (117 endpoints, mostly the fit's sign test after its 97-bit add), and slew and capacitance limits on nets that the antenna diodes and routed wires loaded after the last repair. The ECO stage on the routed database that should mend them is not written yet.
- The clock tree misses insertion delay and skew (`signoff/pending`). R06 was routed with the tree builder's own tree; our own distribution (R07) brings both close to the limits but was not routed.
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification.

The design is not signed off.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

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
| `make signoff` | everything above to GDS, then `signoff run` in full and our own checks |
| `make four-state`, `make idle-power`, `make hold-share`, `make scan-shift`, `make clock-report` | our own checks for the targets that signoff does not measure |

The reference model (`model/chitina_model.py`) computes every formula of the specification with exact integers, and `model/check_model.py` compares it with floating-point transforms, CORDIC references and known fits, including a drift through a turn and a converter offset.
