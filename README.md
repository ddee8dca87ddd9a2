# Chitina-DCS

Chitina-DCS is the dual-comb spectral-line tracking engine of a gas-analyzer SoC. It windows each 512-sample interferogram frame, transforms it with a 512-point radix-2^3 delay-feedback FFT, measures the magnitude and phase of 256 lines with a pipelined CORDIC, fits a magnitude-weighted phase ramp with forgetting, sends offset and spacing to the comb servo every frame, and accumulates the counter-rotated lines into 32-bit I/Q spectra that software reads over AXI4-Lite. It is one flat sky130hd block, `chitina_dcs`, with seven SRAM macros, three clocks (core_clk 83.33 MHz, axi_clk, scan_clk) and two modes (func, shift).

**Release 1.2** is commit 1b4edda, built by run R30, a `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` of a clean checkout with an empty build folder, signed off with its own configuration: SIGNOFF PASS from `signoff run --record` (29 checks), every own check passed, and SIGNOFF PASS from `signoff run --release` at commit 2582764 (31 checks, lock and record compared). It carries the AXI handshake repair: the slave acts on an access only when the handshake took place, so a write or read that a master withdraws for its reset before the handshake edge is neither performed nor answered. Sign-off holds the clock tree frozen except for the ECO stage's own record of its pads.

**Release 1.1** was declared on commit cde2aca, built by run R25, but its SIGNOFF PASS came from the configuration of the next commit, ff25df5, which left the clock tree out of sign-off's ECO comparison. With cde2aca's own configuration that comparison fails on the ECO stage's 10 clock pads and the gates and groups they drive (20 changes, seen on the trial E1). Release 1.1 is therefore not signed off under the rule that a release is a commit whose clean `make signoff` passes with its own configuration. Its RTL also performs a write withdrawn by `axi_rst_n` before its handshake.

**Release 1.0** is commit 9425343, built by run R22, signed off from a clean checkout with its own configuration (`runs/r22_release_build.rst`).

![Routed layout, cells coloured by unit: window orange-yellow, FFT light blue, line phase green, fit orange, rotate-accumulate pink, host yellow, macros dark grey](doc/layout_routed.png)

The picture is run R30's final database (after routing, fill and the ECO stage) on the 2,754 x 1,836 um core. It is drawn by `scripts/layout_picture.py` from `scripts/dump_boxes.tcl` (cells only, no wires). Pins are red.

## Targets and results

Every figure below is from R30, a single `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8` in a fresh clone of commit 1b4edda with an empty build folder (record `runs/r27_axi_handshake.rst`). Figures marked extracted come from the ECO stage's routed database with its extracted parasitics. The two size rows are misses of the requirements.

| target (specification) | limit | measured in R30 | measured by |
|---|---|---|---|
| size | about 38,000 cells (requirements) | **miss**: 69,993 cells after synthesis, 84% over. The units carry parallel-prefix adders, an adder pair for each CORDIC iteration and two dividers to meet the 12 ns stage at ss (specification, section "Size") | signoff size (synth_cells) |
| FFT internal word width | 14 bits planned, 13 to 16 accepted (requirements) | **miss of the plan**: 13 bits, the accepted width nearest the planned size, which is still missed (72,631 cells at 14 bits) | FFT_WIDTH in `flow/flow.mk` |
| sustained cycles per fit | 512 | 512 | signoff bench |
| last sample to fit | 700 cycles | 637 | signoff bench |
| bench runs against the model | all pass | 16 of 16 items | signoff bench |
| line and branch coverage | 90% | 99.6% of lines, 98.4% of branches | signoff coverage |
| mutants caught | 85% of all, 70% of control | 30 of 30, 17 of 20 control | signoff mutants |
| no unknown control output after reset | 0 cycles | 0 of 8,696 | four_state_sim.py |
| withdrawn AXI accesses neither performed nor answered | all trials | 15 of 15, on the RTL | `make axi-reset-check` (in `make ci`) |
| equivalence, structure, crossings | pass | pass | signoff logic |
| final netlist against the RTL (rtl) | pass | pass, 7 of 7 (241 of 31,671 points rest on random cycles) | signoff rtl |
| every bench run on the synthesized and final netlists | pass | 22 of 22 | signoff gatesim |
| unchanged by the ECO: ports, logic, pins, pin order, outline, met5, via4 and the clock tree | no change but the listed clock pads | 9 of 9 unchanged, the clock tree's 30 changes all on the stage's record (15 pads and the groups they drive) | signoff frozen |
| clock network power, sign-off workload | 21.0 mW (goal) | 20.882 mW | signoff goals |
| idle standard-cell power | 13% of full load (release target; 15% required) | 12.2% (idle 11.967 mW, full load 97.857 mW at tt) | idle_power.py |
| insertion delay at ss, extracted | 3.5 ns | 3.428 ns | clock_report.tcl |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.558 ns (2.870 to 3.428 ns) | clock_report.tcl |
| scheduled offsets | 1.5 ns, each listed | 14 SRAM clock pins listed at -0.40 ns, routed -0.347 to -0.512 ns, each within the report's 0.25 ns of its listing (worst 0.112 ns off) | clock_report.tcl |
| clock checks | port registers within 0.5 ns, pin slew 150 ps | 0.150 ns (core_clk at ss), 106.2 ps | signoff clocks |
| hold buffers | 8% of standard-cell area | 0.99% (847 buffers) | hold_share.tcl |
| scan chains | 8, each returning its pattern | 8 pass (10,321 scan flops, 288 lockup latches) | scan_shift_sim.py, check_chains.tcl |
| utilization, aspect | 46%, 1.5:1 | 46.4%, 1.500 | check_floorplan.tcl |
| die area (outline goal) | 5,154,000 um2 | 5,153,909 um2 | signoff goals |
| setup at ss, extracted | 0 | +0.230 ns | signoff slack |
| hold at every corner, extracted | 0 | +0.084 ns (ff, func and shift) | signoff slack |
| slew and capacitance | Liberty (1.5 ns slew) | 0 pins over (19 of 19 items) | signoff electrical |
| SRAM input slew at ss, extracted | 0.5 ns | 0.334 ns worst of 401 (a write data bit) | macro_pin_slew.tcl |
| antennas, placement, grid, routing, macros, power, IR drop | pass | pass (IR drop 0.041% VDD, 0.056% VSS) | signoff layout |
| DRC, LVS | pass | pass (SRAMs are the kit's black boxes) | signoff decks |
| hand-off views read back | every view | LEF, Liberty at ss, tt and ff, netlist, both SDCs | make handoff |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS chitina_dcs, 29 checks passed | signoff |
| release verdict | SIGNOFF PASS | SIGNOFF PASS chitina_dcs, 31 checks passed (lock and record compared) | signoff --release |

The worst setup and hold paths of each mode and corner are in `runs/r30_worst_paths.rst`.

## Release 1.1

Release 1.1 asks for at most 21.0 mW of clock network power on the sign-off workload (a goal in the locked limits) and idle standard-cell power at most 13% of full load, with every 1.0 target held. `runs/r24_clock_power.rst` has the split of R22's power by clock cell class, the resizing and tree-stage trials and the first build, and `runs/r25_skew_eco.rst` the skew fix and the release build. The read registers behind each SRAM are gated by a registered copy of the port's select, the ungated groups and the schedule feeds are sized to their loads, the tree buffers below gates that arrive 0.2 ns early and branches 0.25 ns early take clkbuf_8, pads are clkbuf_1, and a schedule feed may start from a gate's net or from up to 800 um away. R23 stopped in the tree stage on the window table's clk0 (FLW-0943). R24 met both power targets and missed the skew by 6 ps, since the branch wires of three regions routed up to 0.19 ns faster than their placement estimates. The ECO stage now reads the extracted arrivals and puts a clkbuf_1 ahead of each gate or group whose earliest flop is more than 0.55 ns ahead of the latest (10 in R25). R25 was signed off with the clock tree left out of the ECO comparison, which is why release 1.1 does not count as signed off (above). The flow places the pins from the logic, so most signal pins move from one release to the next, each bus on its side and layer as before. `doc/integration.rst` gives release 1.2's.

| target | limit | R22 (release 1.0) | R24 (commit b078f56) | R25 (release 1.1) | R30 (release 1.2) | measured by |
|---|---|---|---|---|---|---|
| clock network power, sign-off workload | 21.0 mW (goal) | 24.097 mW | 20.611 mW | 20.692 mW | 20.882 mW | signoff goals |
| idle standard-cell power | 13% of full load | 14.7% (14.888 of 101.393 mW) | 12.7% (12.125 of 95.762 mW) | 12.7% (12.166 of 95.804 mW) | 12.2% (11.967 of 97.857 mW) | idle_power.py |
| skew among ordinary flops at ss, extracted | 0.6 ns | 0.540 ns | **0.606 ns** | 0.538 ns | 0.558 ns | clock_report.tcl |
| insertion delay at ss, extracted | 3.5 ns | 3.454 ns | 3.420 ns | 3.420 ns | 3.428 ns | clock_report.tcl |
| scheduled offsets | within 0.25 ns of -0.40 ns | 14 of 14 | 14 of 14 | 14 of 14 (-0.285 to -0.605 ns) | 14 of 14 (-0.347 to -0.512 ns) | clock_report.tcl |
| hold buffers | 8% | 1.14% | 1.03% | 1.03% (882) | 0.99% (847) | hold_share.tcl |
| setup at ss, hold (worst corner), extracted | 0 | +0.475 ns, +0.078 ns | +0.480 ns, +0.050 ns | +0.469 ns, +0.051 ns | +0.230 ns, +0.084 ns | signoff slack |
| sign-off power in all, sign-off workload | none | 116.11 mW | 111.84 mW | 111.92 mW | 110.43 mW | signoff power |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | signoff |

## AXI handshake repair

Release 1.2's slave acts on an access one axi_clk cycle after READY, and only when the VALIDs caught at the handshake edge are still high, and the core half of the bridge issues no request while its bridge reset is asserted (commit 62a2d12). A COMMAND CLEAR, a table write or a STATUS W1C that a master withdraws for `axi_rst_n` between READY and the handshake edge is therefore no longer performed, and a withdrawn read is not answered. Every access takes one axi_clk cycle longer. `make axi-reset-check` (`tests/axi_reset/`, part of `make ci`) withdraws each of those writes and two reads in both core_clk cycles between READY and the handshake edge: 15 of 15 trials pass on the release RTL, and 9 fail on the RTL before the repair.

The functional SDC bounds each reset port at 6.0 ns only into the first stages of its synchronizers (commit 9fce40f), since the timer keeps a synchronizer's scan bypass arc with scan_mode at 0. Sign-off's ECO comparison holds the clock tree frozen. The ECO stage writes each clock pad and the gate or group it drives to `clock_pads.toml` beside its database, and sign-off's configuration takes that file as the `except` list of `[frozen]`, so any other change of the tree fails, and so does a listed name that matches no change. Checks that run before the ECO stage (`make ci`) read the empty list in `signoff/no_clock_pads.toml`. The ECO stage also pads a scheduled SRAM clock pin that routes more than 0.15 ns earlier than its listed offset (commit 1b4edda), which R28's clock report had failed at 0.254 ns off on the accumulator Q table's clk1. In R30 it padded that pin and delay128's clk1, and both ended within 0.09 ns of their listing. The repair was laid out by a new run from the changed RTL, so there is no RTL or metal ECO patch. The layouts R26 to R30 and the trial T1 are recorded in `runs/r27_axi_handshake.rst`.

## State

Release 1.2 (commit 1b4edda, run R30) is signed off: SIGNOFF PASS from its clean `make signoff`, every own check passed on the same database, and SIGNOFF PASS from `signoff run --release` at commit 2582764 with the lock and R30's record (`runs/signoff.csv`) compared. Its figures are in the tables above and in `runs/r27_axi_handshake.rst`. Release 1.1 (R25, commit cde2aca) is not signed off with its own configuration, as said above. Release 1.0's record and release check are those of R22 (commit 42c1758, `runs/r22_release_build.rst`). `signoff/pending` is empty.

Closed: the specification (`doc/spec.rst`), the interface description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the full-size RTL at FFT_WIDTH 13 (frozen at commit 41c027c, then changed only by assertions that wait for a first reset, by release 1.1's gated read registers and by the AXI handshake repair), the self-checking testbench with coverage and mutants in CI, scan, the outline (2,754 x 1,836 um core, within the outline goal), the clock structure with clock power, idle power, insertion delay, skew and hold buffers within target, the skew schedule, and the ECO stage, which pads the gates and groups that the routed tree left early and the scheduled pins that routed early, buffers the nets that the routed wires and antenna diodes overload and routes clean (`runs/r18_eco_overloads.rst`, `runs/r25_skew_eco.rst`, `runs/r27_axi_handshake.rst`). The hand-off views are written from the ECO stage's database and read back, with SDCs that read without the sign-off tool and carry the skew schedule as comments. The integration notes (`doc/integration.rst`) give pins, clocks with insertion delay at each corner, the skew schedule, budgets, resets, scan, supplies and IR drop, all from R30.

The skew schedule (specification, section "Skew schedule") clocks both pins of every SRAM 0.40 ns ahead of the ordinary flops' mean at ss, for write hold at ff on the macro inputs. Each of its seven entries in `constraints/skew_schedule.tcl` names its pins, offset, path and reason. The clock hook gives each scheduled pin a clock buffer of its own fed from the earliest nearby branch, pads it to its offset on placement estimates and then again on global routes, and `scripts/clock_report.tcl` measures each pin on the routed database. With it, the worst functional hold at ss no longer ends at a macro input (+0.481 ns against R20's +0.340 ns at `u_window/u_table/u_macro/din0[10]`). Two earlier builds of it were set aside: R19 (one buffer for both pins of a macro: 0.67 ns of pin slew) and R21 (feeds beside the branch buffers: idle power 15.1% and two pins 0.28 and 0.30 ns off their listing); `runs/r21_skew_schedule.rst` and `runs/r22_release_build.rst` have the figures.

Open:

- The latest ordinary flop (`u_fit/u_divide_offset/u_result/q[30]`) arrives at 3.428 ns in R30, 0.072 ns inside the 3.5 ns insertion limit, and R27 came to 3.481 ns. The ECO stage's pads act on the early side only (13 skew pads in R30, 33 in R27), so a layout whose latest flops route later than R27's would miss the limit.
- The tree stage balances on placement estimates, and on R24's placement its gates and groups moved by sd 0.073 ns (-0.22 to +0.23 ns) against the mean once routed, mostly on the branch wires. The estimate was not corrected at its source.
- The ECO stage needed two antenna rounds in R30 and three in R25 and R27, against one in R24, about 4 minutes each in R30. The nets were not identified.
- The control mutant at `sram_256x32.sv:31` (a chip select's reset value inverted) still survives the locked bench, which cannot see a macro selected through reset. The SRAM wrapper bench in `make ci` (`tests/sram_wrappers/`) catches it on both wrappers and both ports, and also catches the read registers' enables forced high. The write enable's reset value inverted survives that bench too, since the macro ignores it while deselected.

The rest is open since release 1.0 (none of these is a target of the specification that R30 misses):

- Routing moves the scheduled pins from the hook's global-route figures by up to about 0.27 ns (accum_q clk1 in R30, measured by the ECO stage before its pad). The ECO stage pads only the early side, and a pin that routes more than 0.25 ns later than its listing would still fail the clock report. The drift was not traced net by net.
- Hold at ff on each macro's write paths with the schedule was not tabulated path by path; sign-off's worst hold (+0.084 ns at ff in R30) bounds them.
- The antenna margin of global routing is a flat 30%, and global routing places about 6,300 diodes. Deriving the margin needs each net's global-route ratios beside the routed ones, which was not done.
- The ECO stage runs one round. A second round stopped with EST-0104 on R16, and the cause was not traced.
- The rtl check's pass rests partly on random runs (241 of 31,671 points in R30).
- Two mutants survive in control logic (the fit sums' reset clear and one term of a clock-gate enable in the line unit). Neither is observable at the ports under the specification, and the bench may not reach inside the design (`runs/r16_bench_assertions.rst`).
- The 256x32 SRAM wrapper's same-word assertion does not wait for a first reset, as the 512x32 wrapper's does since it fired on an all-ones start (`runs/r16_bench_assertions.rst`). It did not fire in 231 runs from random and all-ones starts and was left as it is.
- The delay line's read bus (`delay128_read`, about 0.2 pF a bit) gives most of the ECO stage's buffers; its placement was not examined. Guiding the units by region was not tried.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator and Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` (a rehearsal in a fresh clone of ec1d76f from a bare environment with an empty HOME passed in 18 minutes; later commits change only documents):

    make ci

| command | what it does |
|---|---|
| `make model-check` | holds the reference model to floating-point references |
| `make cases` | regenerates `tests/cases/` from the model |
| `make cases-check` | fails if the committed cases differ from a fresh run of the generator |
| `make axi-reset-check` | the AXI reset bench: writes and reads withdrawn by `axi_rst_n` between READY and the handshake edge are neither performed nor answered |
| `make sram-wrappers-check` | the SRAM wrapper bench: chip selects high through reset and while idle, read latency, read registers holding the last word read |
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
