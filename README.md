# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

![Placed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_placed.png)

The picture is run R03 (RTL of commit 18a8256) after detailed placement, drawn by `scripts/layout_picture.py`. Pins are red.

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | bench workload, 4979ebe |
| last sample to fit | 700 cycles | 657 | bench workload, 4979ebe |
| bench runs against the model | all pass | 11 of 11 | signoff bench, 4979ebe |
| line and branch coverage | 90% | pass | signoff coverage, 4979ebe |
| mutants caught | 26 of 30, 14 of 20 | pass, 5 survivors | signoff mutants, 4979ebe |
| synthesized cells | 114,000 (1.5 x 76,000) | 70,106 at width 13 | R03, 18a8256 |
| setup at ss after placement | WNS no worse than -0.6 ns | -0.79 ns (TNS -15.26 ns) | R03, 18a8256 |
| utilization, aspect | 46%, 1.5:1 | 46.1%, 1.501 | R03, 18a8256 |
| placement, floorplan and early sign-off checks | pass | pass | R03, 18a8256 |
| hold, skew, insertion delay, idle power, IR drop, DRC, LVS | specification | not run yet | |

## State

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its eleven cases, the full-size RTL at FFT_WIDTH 13, and the self-checking testbench, which passes every run in signoff together with coverage and mutants.

Open: placed timing at ss is 0.79 ns short (6.6% of the period) in the fit's sign test, the stage-6 twiddle multiplier's final add and the divider steps, against about 5% aimed for before the clock tree. The measured size, 70,106 cells, is far over the planned 38,000 but within the size bar, and the specification now states it with the derived outline. Scan stitching, clock trees, routing, GDS and the full sign-off have not been run. The design is not signed off.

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
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above, with `signoff run --only lock,design,bench,coverage,mutants` |

The reference model (`model/chitina_model.py`) computes every formula of the specification with exact integers, and `model/check_model.py` compares it with floating-point transforms, CORDIC references and known fits, including a drift through a turn and a converter offset.
