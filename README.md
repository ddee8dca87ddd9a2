# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Placed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_placed.png)

The picture is run R05 (RTL of commit f16bfe4) after detailed placement, drawn by `scripts/layout_picture.py`. Pins are red.

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench, 41c027c |
| last sample to fit | 700 cycles | 637 | signoff bench, 41c027c |
| bench runs against the model | all pass | 11 of 11 | signoff bench, 41c027c |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage, f16bfe4 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants, f16bfe4 |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four-state simulation, 41c027c |
| synthesized cells | 114,000 (1.5 x 76,000) | 70,106 at width 13 | R03, 18a8256 |
| setup at ss after placement | WNS no worse than -0.6 ns | -0.06 ns (TNS -0.11 ns) | R05, f16bfe4 |
| utilization, aspect | 46%, 1.5:1 | 46.7%, 1.501 | R05, f16bfe4 |
| scan chains | 8 (7 core_clk, 1 axi_clk) | 8, 281 lockup latches, lengths 1,440 to 1,441 and 230 | R05, f16bfe4 |
| placement, floorplan, chain and early sign-off checks | pass | pass | R05, f16bfe4 |
| hold buffers, skew, insertion delay, idle power, IR drop, DRC, LVS | specification | not measured on a routed database yet | |

## State

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its eleven cases, the full-size RTL at FFT_WIDTH 13, the self-checking testbench, which passes every run in signoff together with coverage and mutants, and the flow through placement with scan chains, whose placed timing at ss is within 0.06 ns of the period (run R05).

Open: the clock tree with our own hook and skew schedule, routing, GDS, the hand-off views and the full sign-off run. Run R04 reached global routing on the stock tree; its first detailed route is under way. Our own checks for hold-buffer share, idle power and the scan shift simulation have run only on placed or synthesized netlists. Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit), and neither is observable at the ports under the specification. The design is not signed off.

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
