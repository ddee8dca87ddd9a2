Chitina-DCS integration notes
=============================

``chitina_dcs`` is one flat sky130hd block of 2,774.26 x 1,857.76 um with seven SRAM macros (six ``sky130_sram_1kbyte_1rw1r_32x256_8`` and one ``sky130_sram_2kbyte_1rw1r_32x512_8``). It runs on three clocks and in two modes, functional (func) and scan shift (shift). We hand it to chip integration as these views:

==================================== ===============================================================
file                                 content
==================================== ===============================================================
``chitina_dcs.gds``                  layout with the kit's SRAM layouts merged in
``chitina_dcs.lef``                  abstract with pins and the block's obstructions
``chitina_dcs.v``                    netlist without physical-only cells
``chitina_dcs_<corner>.lib``         timing model in func mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written alone, without input drivers
``chitina_dcs_<corner>.spef``        parasitics at the same three corners
``chitina_dcs_func.sdc``             functional constraints with reference pins and SRAM derates resolved at ss, skew schedule as comments
``chitina_dcs_shift.sdc``            scan shift constraints, resolved in the same way
==================================== ===============================================================

Every figure below is from run R30, the clean-checkout ``make signoff`` of commit 1b4edda, on the ECO stage's routed database and its sign-off run, unless it names another run. That database is the final one of release 1.2, and the views above were written from it by the same run.

Pins
----

Signal pins are on met2 at the north and south edges and on met3 at the east and west edges. Positions are pin centres along the edge in um from the die's south-west corner (x on north and south, y on east and west), read from R30's final database. Each bus keeps its side and layer from release 1.0. Since R25 the five clock and reset pins have stayed in place. All 15 other single-bit pins have moved, and each of the 12 buses spans a new range. Within a range the bits are not in index order, so the abstract gives each bit's place.

======================= ===== ====== ===== ======================
pins                    bits  side   layer position (um)
======================= ===== ====== ===== ======================
sample_valid            1     west   met3  522.58
sample_frame            1     west   met3  530.74
sample_data[13:0]       14    west   met3  555.22 to 647.70
s_axi_bresp[1:0]        2     north  met2  124.43 to 780.39
s_axi_rresp[1:0]        2     north  met2  151.11 to 855.83
s_axi_wdata[31:0]       32    north  met2  728.87 to 861.35
s_axi_araddr[13:0]      14    north  met2  771.19 to 859.51
s_axi_awaddr[13:0]      14    north  met2  772.11 to 848.47
s_axi_bvalid            1     north  met2  776.71
s_axi_rdata[31:0]       32    north  met2  777.63 to 860.43
s_axi_wstrb[3:0]        4     north  met2  793.27 to 853.07
s_axi_rvalid            1     north  met2  799.71
s_axi_bready            1     north  met2  810.75
s_axi_arready           1     north  met2  815.35
s_axi_awvalid           1     north  met2  819.03
s_axi_wvalid            1     north  met2  819.95
s_axi_arvalid           1     north  met2  827.31
s_axi_rready            1     north  met2  831.91
s_axi_awready           1     north  met2  849.39
s_axi_wready            1     north  met2  857.67
axi_rst_n               1     north  met2  1,604.71
core_clk                1     north  met2  1,605.63
core_rst_n              1     north  met2  1,606.55
scan_clk                1     north  met2  1,607.47
axi_clk                 1     north  met2  1,608.39
fit_offset[23:0]        24    east   met3  627.30 to 691.22
fit_spacing[23:0]       24    east   met3  635.46 to 689.86
fit_valid               1     east   met3  692.58
scan_out[7:0]           8     south  met2  20.47 to 203.55
scan_en                 1     south  met2  186.99
scan_in[7:0]            8     south  met2  327.75 to 2,048.15
scan_mode               1     south  met2  1,153.91
======================= ===== ====== ===== ======================

The two response codes spread wide because bit 0 of each (at 124.43 and 151.11) is a constant 0, since the slave answers only OKAY and SLVERR. The clock and reset pins sit within 4 um of each other above the channel between the north macros, where both clock muxes stand.

Clocks
------

========== ============ ============ ===========================================================
clock      period       mode         reaches
========== ============ ============ ===========================================================
core_clk   12.0 ns      func         10,375 registers and latches and 14 macro clock pins
axi_clk    24.0 ns      func         242 registers and latches
scan_clk   50.0 ns      shift        all 10,631 sinks of both trees through the clock muxes
========== ============ ============ ===========================================================

axi_clk is core_clk divided by two in the SoC with rising edges aligned, and the block times the paths between them as synchronous at 12 ns. The chip must therefore deliver the two with aligned rising edges at the block's pins. Any skew between the two pins adds directly to the crossing paths, which we timed with the pins aligned.

The table gives the late rising arrival at each sink, measured from the block's clock pin with the 5% derates of the constraints, over all sinks of the clock (macro clock pins included). Skew is the spread over registers and latches, without macro pins. The mean arrival is the figure that the port budgets count from (see `Port budgets`_). It is the average over registers of the midpoint between early and late arrival, so it sits below the late mean by about the derate. Neighbours should balance their trees to the mean arrival.

========== ============= =========== =========== =========== ============ ==========
clock      corner        min (ns)    mean (ns)   max (ns)    mean arrival skew (ns)
========== ============= =========== =========== =========== ============ ==========
core_clk   ss_100C_1v60  2.592       3.106       3.430       2.962        0.558
core_clk   tt_025C_1v80  1.428       1.721       1.905       1.641        0.313
core_clk   ff_n40C_1v95  0.951       1.143       1.254       1.090        0.196
axi_clk    ss_100C_1v60  2.939       3.058       3.176       2.914        0.238
axi_clk    tt_025C_1v80  1.589       1.666       1.770       1.588        0.181
axi_clk    ff_n40C_1v95  1.034       1.086       1.166       1.035        0.132
scan_clk   ss_100C_1v60  2.840       3.352       3.678       3.196        0.558
scan_clk   tt_025C_1v80  1.562       1.853       2.039       1.767        0.316
scan_clk   ff_n40C_1v95  1.038       1.229       1.341       1.172        0.219
========== ============= =========== =========== =========== ============ ==========

The minimum of core_clk and scan_clk is a macro clock pin, which the skew schedule clocks early (see `Skew schedule`_). Across both functional trees the registers spread 0.558 ns at ss, 0.316 ns at tt and 0.220 ns at ff. The core_clk mean sits 0.048, 0.055 and 0.057 ns behind the axi_clk mean at ss, tt and ff. The specification's limits at ss (3.5 ns insertion, 0.6 ns skew among ordinary flops) hold on R30. The macro clock pins arrive -0.514 to -0.350 ns from the registers' mean at ss, -0.293 to -0.197 ns at tt and -0.192 to -0.146 ns at ff.

Sign-off on R30 found the port registers within 0.150 ns of the mean for core_clk and 0.116 ns for axi_clk at ss (limits 0.5 and 0.72 ns), 0.216 ns for scan_clk in shift (limit 1.5 ns), and a worst clock pin slew of 106.2 ps at tt (limit 150 ps).

The Liberty models carry their own clock tree path arcs. In R30's ss model the core_clk arc is 3.206 ns (max, rise) and the axi_clk arc 2.963 ns. We did not trace how the model writer picks them, so balancing should use the mean arrivals above.

Skew schedule
-------------

The skew schedule is ``constraints/skew_schedule.tcl`` in the project, and each hand-off SDC repeats it as comments, entry by entry, with its pins, offset, path and reason. It clocks both pins of each SRAM 0.40 ns ahead of the ordinary registers' mean at ss, for hold at ff on the macro inputs, which come straight from port registers; the offset is taken from write setup, read hold and the delay loops, which keep nanoseconds. The port registers themselves keep the ordinary clock, so the port budgets below are unaffected.

========================= ================================= ========= ============================
entry                     pins                              listed    R30 at ss, extracted
========================= ================================= ========= ============================
window_table              ``u_window/u_table/u_macro``      -0.40 ns  clk0 -0.431, clk1 -0.436
delay256                  ``u_fft/u_delay256/u_macro``      -0.40 ns  clk0 -0.347, clk1 -0.425
delay128                  ``u_fft/u_delay128/u_macro``      -0.40 ns  clk0 -0.424, clk1 -0.393
twiddle                   ``u_fft/u_twiddle/u_macro``       -0.40 ns  clk0 -0.416, clk1 -0.445
bins                      ``u_rotacc/u_bins/u_macro``       -0.40 ns  clk0 -0.512, clk1 -0.408
accum_i                   ``u_rotacc/u_accum_i/u_macro``    -0.40 ns  clk0 -0.490, clk1 -0.400
accum_q                   ``u_rotacc/u_accum_q/u_macro``    -0.40 ns  clk0 -0.470, clk1 -0.487
========================= ================================= ========= ============================

The last column is ``scripts/clock_report.tcl`` on R30's final database with the flow's extraction: each pin's late arrival less the mean of the 10,617 ordinary flops (3.104 ns). The clock report holds each pin within 0.25 ns of its listed offset, since the macro paths were judged with the offset in place. The offsets are internal to the block: a chip session that times the block from its netlist and SPEF sees them in the propagated clock, and the port arcs of the Liberty models start or end at port registers, which the schedule leaves on the ordinary clock. Nothing outside the block needs to follow them.

Port budgets
------------

The budgets are external delays in the two SDCs. Each is set with a reference pin at the register nearest the clock's mean arrival, so it counts from the rising edge of its clock as that edge reaches the block's registers, not from the pin. A neighbour balanced to the mean arrival therefore sees the budget as a plain share of the cycle. With R30's sign-off parasitics at ss the registers are ``u_fft/u_stage6/g_word[2].word[24]$_DFF_P_`` for core_clk (2.962 ns), ``u_host/u_axi/req_wdata[20]$_DFF_P_`` for axi_clk (2.914 ns) and ``u_line/product_offset[23]$_DFF_P_`` for scan_clk (3.196 ns). Sign-off picks the register again at each corner. The hand-off SDCs are resolved once at ss on the flow's own extraction and name the register chosen there. In R30 these are ``u_fft/u_twiddle6/out_im[3]$_DFF_P_`` for core_clk, ``u_host/u_axi/req_wdata[8]$_DFF_P_`` for axi_clk and ``u_window/data_q[3]$_DFF_P_`` for scan_clk. Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns on every clock. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and every output carries 10 fF.

========================================== ====== ========== =========== =========== ==============================
ports                                      mode   edge       max (ns)    min (ns)    note
========================================== ====== ========== =========== =========== ==============================
sample_valid, sample_frame, sample_data    func   core_clk   4.8 in      0.0 in      registered at the west edge
fit_valid, fit_offset, fit_spacing         func   core_clk   6.0 out     0.0 out     registered at the east edge
s_axi inputs                               func   axi_clk    10.8 in     0.0 in
s_axi outputs                              func   axi_clk    10.8 out    0.0 out
scan_in, scan_out                          func   core_clk   6.0         0.0         idle in this mode
core_rst_n                                 func   core_clk   0.0 in                  see below
axi_rst_n                                  func   axi_clk    0.0 in                  see below
every input and output but the mode pins   shift  scan_clk   10.0        0.0         resets included
scan_mode, scan_en                         both                                      held constant by case analysis
========================================== ====== ========== =========== =========== ==============================

The resets are asynchronous at the pins. In func mode the wire from each reset pin to the first stage of its synchronizers is bounded at 6.0 ns without clock latency and has no hold check, so the chip only needs to meet the minimum reset length. In shift mode the synchronizers are bypassed and the resets are timed as ordinary inputs against scan_clk. The mode pins are static in each mode, so a change of mode is not timed. In func mode scan_clk is held low, and in shift mode core_clk and axi_clk are held low.

Resets
------

Both resets are active low. Each passes two-stage synchronizers in the domains that read it, and every register with a reset takes it on a clock edge. Both clocks must therefore run while a reset is asserted. Each reset must stay asserted for at least 8 axi_clk cycles (16 core_clk cycles, 192 ns at the nominal periods), which covers two synchronizer stages in the slower domain, one cycle to clear and margin.

=================================== ============ ============ =========================================
synchronizer                        pin          clock        clears
=================================== ============ ============ =========================================
``u_core_reset``                    core_rst_n   core_clk     acquisition, pipeline, fit, core status
``u_host/u_axi_reset``              axi_rst_n    axi_clk      AXI slave and configuration registers
``u_host/u_bridge_axi_reset``       core_rst_n   axi_clk      AXI half of the bridge
``u_host/u_bridge_core_reset``      axi_rst_n    core_clk     core half of the bridge
=================================== ============ ============ =========================================

Each half of the bridge is reset while either reset is asserted. A reset of one domain alone does the following.

* core_rst_n alone clears acquisition, the pipeline, the fit sums, the prediction, core status and the counters. The AXI slave keeps answering. Configuration registers complete with OKAY, and every access to a table, the spectrum or a core status register completes with SLVERR. A bridge request in flight gets SLVERR, and a table write that the core half had already performed stays in the table.
* axi_rst_n alone holds the AXI slave with every READY and VALID low and returns the configuration registers to their reset values. ``RUN`` then reads 0 in the core, so acquisition stops after the frame in progress. A write whose handshake completed just before axi_rst_n fell may still be performed, since the core half acts before its own synchronized reset takes hold. Any other pending bridge request is dropped in both halves.

After core_rst_n is released, the slave answers SLVERR to core accesses until both bridge halves have left reset with equal request and acknowledge toggles. After axi_rst_n is released, an access offered in the first cycle waits with READY low for at most four axi_clk cycles and then completes normally.

Scan
----

============ ============ ============ ===================================================
pin          func         shift        function
============ ============ ============ ===================================================
scan_mode    0            1            both clock muxes select scan_clk, reset synchronizers bypassed
scan_en      0            1            flops take their scan input, clock gates open
scan_clk     held low     20 MHz       shift clock
core_clk     running      held low
axi_clk      running      held low
============ ============ ============ ===================================================

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Lockup latches sit where a chain passes from one clock source to another, and they add no shift cycles. The counts are from R30's chain list.

======= ============ ======= ===============
chain   tree         flops   lockup latches
======= ============ ======= ===============
0       core_clk     1,441   38
1       core_clk     1,441   47
2       core_clk     1,442   38
3       core_clk     1,441   42
4       core_clk     1,442   41
5       core_clk     1,441   34
6       core_clk     1,442   41
7       axi_clk      231     7
======= ============ ======= ===============

A full load takes 1,442 shift cycles, 72.10 us at 20 MHz. Capture with scan_mode at 1 and scan_en at 0 is not a mode of the block's constraints, so its timing has not been checked.

Supplies
--------

The supply pins are the met5 straps, which run east to west across the core and alternate VDD and VSS every 13.6 um. They stop 10.12 um inside the west and east die edges. The grid below them was read from R30's final database.

======= ====== ============ ========== ============== ======= =============================================
net     layer  direction    width (um) pitch (um)     count   extent
======= ====== ============ ========== ============== ======= =============================================
VDD     met5   horizontal   1.60       27.20          67      pins, x 10.12 to 2,764.14, y 38.08 to 1,833.28
VSS     met5   horizontal   1.60       27.20          68      pins, x 10.12 to 2,764.14, y 24.48 to 1,846.88
both    met4   vertical     1.60       27.14          101     over the standard cells, stopping at the macros
both    met1   horizontal   0.48       5.44           338     cell rails on the 2.72 um rows
======= ====== ============ ========== ============== ======= =============================================

Pitch is between straps of one net. Each SRAM's met4 supply ring is joined to the met5 straps by via4.

Sign-off found the block's own static IR drop on R30 at tt, on the sign-off workload with 110.4 mW in all:

====== ============== ============== ================== ===================================================
rail   drop (mV)      of 1.8 V       of the 3% budget   worst at
====== ============== ============== ================== ===================================================
VDD    0.736          0.041%         1.4%               ``u_rotacc/u_accum_q/u_macro`` (2,524.25, 1,547.75)
VSS    1.010          0.056%         1.9%               ``u_rotacc/u_bins/u_macro`` (1,223.03, 1,538.23)
====== ============== ============== ================== ===================================================

This leaves about 53 mV of the 54 mV allowed on each rail for the chip's grid and package. The analysis holds every met5 pin shape at an ideal supply along its whole length. sky130 has no routing layer above met5, so the chip's grid can only meet the straps on met5 itself, for example at their ends. Fed from both ends alone, a strap would add about 6 mV at its middle. This is a hand estimate and was not analysed. With the 0.0285 ohm per square that sign-off uses for met5, a strap of 2,754 / 1.6 squares has 49 ohm, and 61 mA spread over 67 VDD straps loads each with 0.92 mA, so the drop is 0.92 mA x 49 ohm / 8 = 5.6 mV.

Macro power. The SRAM models carry only leakage and their clock pins' internal power. Sign-off adds a fixed 5.0 mW for each 32x256 macro and 7.0 mW for the 32x512 macro from the project's sign-off limits, 37.0 mW for the seven. In R30 the macros take 60.9 mW of the 110.4 mW, of which 23.9 mW comes from the models, and the IR analysis places 8.2 mW at each 32x256 macro and 11.6 mW at the 32x512 macro.

Routing layers
--------------

======= ============================================= =========================
layer   use                                           signal wire on R30
======= ============================================= =========================
li1     inside the cells only                         0
met1    signals and cell rails                        1,484,617 um (36.7%)
met2    signals, north and south pins                 1,221,562 um (30.2%)
met3    signals, east and west pins                   1,031,248 um (25.5%)
met4    signals and vertical straps                   309,906 um (7.7%)
met5    supply straps and supply pins only            0
======= ============================================= =========================

Signal routing ends at met4, and sign-off found no signal net above met4 and no net above met5. The block uses the whole sky130 stack, so nothing is free above it. The abstract obstructs li1 to met5 over the whole outline, so chip routes go around the block and none passes over it.

Estimates on the typical SRAM view
----------------------------------

The SRAMs have only a typical (TT, 1.8 V, 25 C) view. The following figures rest on it and are estimates:

* SRAM timing at ss and ff. The constraints derate the typical delays 25% slower and 10% faster at ss, and 20% faster and 10% slower at ff. The hand-off SDCs carry the ss derates (0.90 early, 1.25 late), so a chip session at tt must set 0.90 and 1.10 and one at ff 0.80 and 1.10 on the SRAM cells. In R30 the worst setup at ss (+0.230 ns, a divider in the fit unit) and the worst hold in func mode (+0.431 ns at ss and +0.084 ns at ff in the fit unit, +0.183 ns at tt in the line unit) do not end at a macro. In R18, without the skew schedule, the worst hold at ss and tt ended at ``u_window/u_table/u_macro/din0[10]``.
* Macro clock pin arrivals at ss and ff, since the pins' load is the typical one. The offsets of -0.514 to -0.350 ns at ss are estimates.
* Power and IR drop. The macro share (60.9 of 110.4 mW) is the typical model's clock pin energy and the assumed 37.0 mW, so both IR drop figures are estimates.
* SRAM input slew, which is held to the typical view's default of 0.5 ns.

The ports are registered at the edges, so the port arcs of the three Liberty models start or end at flops and do not pass through a macro.

Measuring the figures
---------------------

``make integration-figures`` measures the figures above from a results folder and the sign-off folder that judged it. It runs ``scripts/integration_figures.tcl`` in OpenROAD once for each mode and corner on ``ECO_RESULTS/6_final.odb`` with the sign-off parasitics of that corner, and ``scripts/integration_figures.py`` on the sign-off report, the sign-off limits, the chain list and the abstract. The report must list the same database by checksum. Either script stops with a non-zero exit when an input is missing or a figure can't be computed. The output is in ``build/integration``.

``ECO_RESULTS``, ``INTEGRATION_SIGNOFF``, ``INTEGRATION_CHAINS`` and ``INTEGRATION_LEF`` name the final results, the sign-off folder, the chain list and the hand-off abstract, and they default to the ECO stage's results and the matching folders of the build. In R30 ``make signoff`` ran the target last, on these defaults. The Liberty arcs, the hand-off SDC reference pins, the worst paths and the macro power of the IR analysis were read from the hand-off views and the sign-off folder, since the target does not report them.

Not measured: scan capture timing, the chip grid's own drop up to the met5 straps, and the clock tree path arcs of the Liberty models against the figures here.
