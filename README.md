# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

**Release 1.0** is commit 9425343, built by run R22 (below), and it remains the released design. It is signed off: SIGNOFF PASS from `make signoff` of a clean checkout, SIGNOFF PASS from `signoff run --release` on that run's results with the locked limits and the record compared, and every own check within its target on the same database, the skew schedule included. Head no longer builds it: its RTL and clock hooks are release 1.1's.

**Release 1.1 is not declared yet.** Its first build, run R24 of commit b078f56, met both of its targets (clock network 20.61 mW on the sign-off workload against 21.0 mW, idle 12.7% of full load against 13%) with SIGNOFF PASS, but skew among ordinary flops came to 0.606 ns against the specification's 0.6 ns (`runs/r24_clock_power.rst`). Head (from commit cde2aca) carries release 1.1's RTL and clock hooks again, with a clock skew step in the ECO stage that pads the gates and groups whose flops the routed tree left early; on a copy of R24's routed database it took the skew to 0.538 ns (trial E1, `runs/r25_skew_eco.rst`). The clean-checkout build of cde2aca, run R25, is under way, and `signoff/pending` is empty for it.

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R22's final database (after routing, fill and the ECO stage) on the 2,754 x 1,836 um core. It is drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

Every figure below is from R22, a single `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` of commit 9425343 in a fresh clone with an empty build folder, 2 h 07 min (record `runs/r22_release_build.rst`). Figures marked extracted come from the ECO stage's routed database with its extracted parasitics.

| target (specification) | limit | measured in R22 | measured by |
|---|---|---|---|
| sustained cycles per fit | 512 | 512 | signoff bench |
| last sample to fit | 700 cycles | 637 | signoff bench |
| bench runs against the model | all pass | 16 of 16 items | signoff bench |
| line and branch coverage | 90% | 99.5% of lines, 98.4% of branches | signoff coverage |
| mutants caught | 85% of all, 70% of control | 30 of 30, 18 of 20 control | signoff mutants |
| no unknown control output after reset | 0 cycles | 0 of 7,898 | four_state_sim.py |
| equivalence, structure, crossings | pass | pass | signoff logic |
| final netlist against the RTL (rtl) | pass | pass, 7 of 7 (244 of 31,644 points rest on random cycles) | signoff rtl |
| every bench run on the synthesized and final netlists | pass | 22 of 22 | signoff gatesim |
| unchanged by the ECO: ports, logic, clock tree, pins, outline, met5 and via4 | no change | 8 of 8 unchanged | signoff frozen |
| insertion delay at ss, extracted | 3.5 ns | 3.454 ns | clock_report.tcl |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.540 ns | clock_report.tcl |
| scheduled offsets | 1.5 ns, each listed | 14 SRAM clock pins listed at -0.40 ns, routed -0.346 to -0.568 ns, each within the report's 0.25 ns of its listing | clock_report.tcl |
| clock checks | port registers within 0.5 ns, pin slew 150 ps | 0.190 ns (core_clk at ss), 80.2 ps | signoff clocks |
| hold buffers | 8% of standard-cell area | 1.14% (984 buffers) | hold_share.tcl |
| idle standard-cell power | 15% of full load | 14.7% (idle 14.888 mW, full load 101.393 mW at tt) | idle_power.py |
| scan chains | 8, each returning its pattern | 8 pass (10,311 scan flops, 276 lockup latches) | scan_shift_sim.py, check_chains.tcl |
| utilization, aspect | 46%, 1.5:1 | 46.5%, 1.500 | check_floorplan.tcl |
| die area (outline goal) | 5,154,000 um2 | 5,153,909 um2 | signoff goals |
| setup at ss, extracted | 0 | +0.475 ns | signoff slack |
| hold at every corner, extracted | 0 | +0.078 ns (ff, shift); +0.086 ns (ff, func) | signoff slack |
| slew and capacitance | Liberty (1.5 ns slew) | 0 pins over (19 of 19 items) | signoff electrical |
| SRAM input slew at ss, extracted | 0.5 ns | 0.309 ns worst of 401 (an address) | macro_pin_slew.tcl |
| antennas, placement, grid, routing, macros, power, IR drop | pass | pass (IR drop 0.042% VDD, 0.056% VSS) | signoff layout |
| DRC, LVS | pass | pass (SRAMs are the kit's black boxes) | signoff decks |
| hand-off views read back | every view | LEF, Liberty at ss, tt and ff, netlist, both SDCs | make handoff |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS chitina_dcs, 29 checks passed | signoff |
| release verdict | SIGNOFF PASS | SIGNOFF PASS chitina_dcs, 31 checks passed (lock and record compared) | signoff --release |

## Release 1.1 (not declared)

Release 1.1 asks for at most 21.0 mW of clock network power on the sign-off workload (a goal in the locked limits) and idle standard-cell power at most 13% of full load, with every 1.0 target held. `runs/r24_clock_power.rst` has the split of R22's power by clock cell class, the resizing and tree-stage trials, and the build. Commits 93ef757, a432ce1 and b078f56 gate the read registers behind each SRAM with a registered copy of the port's select, size the ungated groups and the schedule feeds to their loads, give clkbuf_8 to the tree buffers below gates that arrive 0.2 ns early and to branches 0.25 ns early, pad with clkbuf_1, and let a schedule feed start from a gate's net or from up to 800 um away. R23 (commit 93ef757) stopped in the tree stage on the window table's clk0 (FLW-0943).

| target | limit | R22 (release 1.0) | R24 (commit b078f56) | measured by |
|---|---|---|---|---|
| clock network power, sign-off workload | 21.0 mW (goal) | 24.097 mW | 20.611 mW | signoff goals |
| idle standard-cell power | 13% of full load (15% required) | 14.7% (14.888 of 101.393 mW) | 12.7% (12.125 of 95.762 mW) | idle_power.py |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.540 ns | **0.606 ns** (2.814 to 3.420 ns) | clock_report.tcl |
| insertion delay at ss, extracted | 3.5 ns | 3.454 ns | 3.420 ns | clock_report.tcl |
| scheduled offsets | within 0.25 ns of -0.40 ns | 14 of 14 | 14 of 14 (-0.346 to -0.599 ns) | clock_report.tcl |
| hold buffers | 8% | 1.14% | 1.03% (882) | hold_share.tcl |
| setup at ss, hold (worst corner), extracted | 0 | +0.475 ns, +0.078 ns | +0.480 ns, +0.050 ns | signoff slack |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | signoff |

R24's floorplan and chain checks passed as well. Its idle figure is `scripts/idle_power.py` started by hand on R24's final netlist and SPEF while the run's own copy of that check was still running. Not run on R24: the release check, the layout picture, the integration figures and the worst-path excerpts.

## State

Release 1.0 is declared on R22 (commit 9425343). `make signoff` of a clean checkout gave SIGNOFF PASS at chitina_dcs, and every own check passed on the same database (clock report with the skew schedule, hold buffers, idle power, four-state, scan shift, floorplan and chains, SRAM input slew). `runs/signoff.csv` is its record (commit 42c1758), the worst setup and hold paths of each mode and corner are in `runs/r22_worst_paths.rst`, and `signoff/pending` was empty then. The locked limits have since gained release 1.1's clock power goal, which R22's design does not meet (24.097 mW). `signoff run signoff/chitina_dcs.toml --release -D flow=<R22's flow folder> -j 4`, run from this checkout at commit 42c1758 on R22's results, gave `SIGNOFF PASS chitina_dcs: 31 passed; not applicable: rebuilt, levels, faults`, with the locked limits and R22's record compared.

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13 (frozen at commit 41c027c), the self-checking testbench with coverage and mutants in CI, scan, the outline (2,754 x 1,836 um core, within the outline goal), the clock structure with idle power, insertion delay and hold buffers within target, the skew schedule, and the ECO stage, which buffers the nets that the routed wires and antenna diodes overload and routes clean (`runs/r18_eco_overloads.rst`). The hand-off views are written from the ECO stage's database and read back, with SDCs that read without the sign-off tool and carry the skew schedule as comments. The integration notes (`doc/integration.rst`) give pins, clocks with insertion delay at each corner, the skew schedule, budgets, resets, scan, supplies and IR drop, all from R22.

The skew schedule (specification, section "Skew schedule") clocks both pins of every SRAM 0.40 ns ahead of the ordinary flops' mean at ss, for write hold at ff on the macro inputs. Each of its seven entries in `constraints/skew_schedule.tcl` names its pins, offset, path and reason. The clock hook gives each scheduled pin a clock buffer of its own fed from the earliest nearby branch, pads it to its offset on placement estimates and then again on global routes, and `scripts/clock_report.tcl` measures each pin on the routed database. With it, the worst functional hold at ss no longer ends at a macro input (+0.481 ns against R20's +0.340 ns at `u_window/u_table/u_macro/din0[10]`). Two earlier builds of it were set aside: R19 (one buffer for both pins of a macro: 0.67 ns of pin slew) and R21 (feeds beside the branch buffers: idle power 15.1% and two pins 0.28 and 0.30 ns off their listing); `runs/r21_skew_schedule.rst` and `runs/r22_release_build.rst` have the figures.

Open:

- Release 1.1: run R25 (commit cde2aca) is under way; until it passes, the clock power goal and the 13% idle target are met only by R24, whose skew missed.
- A third control mutant survived in R24's design (`sram_256x32.sv:31`, the chip selects' reset value inverted). It goes with the 1.1 RTL, which head carries again.

The rest is open since release 1.0 (none of these is a target of the specification that R22 misses):

- The routed scheduled pins moved by up to 0.18 ns from the hook's global-route figures (accum_q clk1 ended 0.168 ns from its listing, against the 0.25 ns tolerance). The drift was not traced net by net, so a change of placement may move a pin nearer that tolerance.
- Hold at ff on each macro's write paths with the schedule was not tabulated path by path; sign-off's worst hold (+0.086 ns at ff in func mode, a flop-to-flop FFT delay) bounds them.
- The antenna margin of global routing is a flat 30%, and global routing places about 6,300 diodes. Deriving the margin needs each net's global-route ratios beside the routed ones, which was not done.
- The ECO stage runs one round. A second round stopped with EST-0104 on R16, and the cause was not traced.
- The rtl check's pass rests partly on random runs (244 of 31,644 points).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification, and the bench may not reach inside the design (`runs/r16_bench_assertions.rst`).
- The 256x32 SRAM wrapper's same-word assertion does not wait for a first reset, as the 512x32 wrapper's does since it fired on an all-ones start (`runs/r16_bench_assertions.rst`). It did not fire in 231 runs from random and all-ones starts and was left as it is.
- The delay line's read bus (`delay128_read`, about 0.2 pF a bit) gives most of the ECO stage's buffers; its placement was not examined. Guiding the units by region was not tried.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of e6b7585 from a bare environment with an empty HOME passed in 16 minutes; later commits change only records and the README):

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
