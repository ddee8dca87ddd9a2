Chitina-DCS specification
=========================

Chitina-DCS tracks the lines of a dual-comb interferogram in the gas-analyzer SoC. The combs and the converter are locked, so each interferogram period is exactly 512 samples, one frame. The block windows each frame, transforms it with a 512-point streaming FFT, measures the magnitude and phase of 256 lines, fits a phase ramp across them with forgetting, sends the fit to the comb servo, and accumulates the counter-rotated lines into an I/Q spectrum that software reads over AXI4-Lite.

The block is one flat sky130hd design, ``chitina_dcs``, with seven SRAM macros. This document makes the architecture exact. The ports, registers and the outcome of colliding requests are in the interface description (``doc/interface.rst``). Where this document gives a formula, the reference model in ``model/`` computes exactly that formula and the testbench compares bit for bit.

Notation
--------

* ``W`` is ``FFT_WIDTH``, the width of one real component inside the FFT. It is a parameter of the top, 13 to 16, and the value built is given under `Size`_.
* ``x >>> n`` is an arithmetic shift right, which rounds towards minus infinity.
* ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n``, rounding half up.
* ``sat(x, n)`` clamps ``x`` to the signed range of ``n`` bits. Every saturation that changes a value inside the FFT sets the sticky ``FFT_OVERFLOW`` status bit. Every saturation in an accumulator sets ``ACC_OVERFLOW``.
* Phases are in turns. A 16-bit phase has its LSB at 2^-16 turn and wraps modulo one turn. The fit words have their LSB at 2^-24 turn (offset) and 2^-24 turn per line (spacing).
* ``bitrev_n(v)`` reverses the ``n`` low bits of ``v``.
* L(j) is the core_clk cycle in which the last sample of frame j enters the sample input register.

Clocks, resets and modes
------------------------

========== ============ =====================================================================
clock      period       source
========== ============ =====================================================================
core_clk   12.0 ns      SoC generator locked to the converter (83.33 MHz)
axi_clk    24.0 ns      core_clk divided by two in the SoC, rising edges aligned
scan_clk   50.0 ns      tester, scan shift only
========== ============ =====================================================================

axi_clk is timed as synchronous with core_clk. Paths between the two domains are ordinary timed paths at 12 ns and need no synchronizer. Each clock reaches its tree through a ``clock_mux`` that selects scan_clk while ``scan_mode`` is 1.

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift mode both are 1, scan_clk clocks every flop, and the reset synchronizers are bypassed so that the reset ports act directly.

Resets
~~~~~~

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous to the clocks at the pins. Each passes through a two-stage ``reset_sync`` in its own domain, which times both assertion and release. Every register with a reset uses it synchronously. An asserted reset therefore changes registers only on clock edges, and a register that the other domain reads changes as a timed launch. The datapath and the delay lines are not reset. Every valid flag that qualifies them is.

Two more synchronizers serve the bridge between the domains. ``axi_rst_n`` is synchronized into core_clk for the bridge's core half, and ``core_rst_n`` into axi_clk for the AXI half. Each half of the bridge is reset while either reset is asserted.

=================== =========================================================================================
reset               effect while asserted
=================== =========================================================================================
core_rst_n alone    Acquisition, the pipeline, the fit sums, the prediction, core status and counters are cleared. The AXI slave keeps answering. Accesses to the configuration registers complete with OKAY. Every access to a table, the spectrum or a core status register completes with SLVERR.
axi_rst_n alone     The AXI slave is held with every READY and VALID low. The configuration registers return to their reset values, so ``RUN`` reads 0 in the core and acquisition stops after the frame in progress. A write whose handshake completed just before ``axi_rst_n`` fell may still be performed, since the core half acts before its own synchronized reset takes hold. Any other bridge request still pending is dropped in both halves.
both                Everything above.
=================== =========================================================================================

Each reset must stay asserted for at least 8 axi_clk cycles (16 core_clk cycles). This covers two stages of synchronization in the slower domain, one cycle to clear, and margin. After ``core_rst_n`` is released, the AXI slave answers SLVERR to core accesses until both bridge halves have left reset with equal request and acknowledge toggles. After ``axi_rst_n`` is released, the slave accepts its first transfer as soon as its own synchronized reset ends, so an access offered in the first cycle after release waits with READY low for at most four axi_clk cycles and then completes normally.

Acquisition
-----------

Samples arrive on ``sample_data`` (14-bit signed) with ``sample_valid``. ``sample_frame`` marks the first sample of a frame. All three are registered at the west edge before use.

The FFT consumes its input in slots of 512 consecutive cycles. A slot holds either a frame or zeros. The FFT advances only while a slot runs, and every unit behind it carries its own valid flags.

* A frame slot starts when acquisition is enabled and a sample with ``sample_frame`` and ``sample_valid`` arrives while the FFT is stopped or exactly in the cycle after the last cycle of a slot. That sample is position 0.
* A frame slot breaks off if ``sample_valid`` is low, or ``sample_frame`` is high, at any position from 1 to 511. The rest of the slot is fed with zeros, its output is discarded, and ``DROP_COUNT`` counts it. The mark that broke it starts nothing.
* After a slot, the next cycle starts a frame slot as above. Otherwise, if a frame slot ran within the last two slots, a zero slot runs so that the frame still in the pipeline leaves it. Otherwise the FFT stops.
* Marks that arrive inside a zero slot are ignored. After a break the block therefore re-aligns to the sample stream within three slots.

Acquisition is controlled by ``RUN`` in three states.

=========== ============================================================= ===========================================================================================================
state       meaning                                                       leaves
=========== ============================================================= ===========================================================================================================
STOPPED     no frame slot starts                                          to DRAINING when ``RUN`` is 1
DRAINING    waits for the pipeline of an earlier acquisition to drain     to ACQUIRE when drained, with the run start actions, or to STOPPED when ``RUN`` is 0, without the run start actions
ACQUIRE     frame slots start at marks                                    to STOPPED when ``RUN`` is 0
=========== ============================================================= ===========================================================================================================

The pipeline is drained when the FFT is stopped and no line, fit or accumulate pass is pending in any unit. The run start actions happen in the cycle that enters ACQUIRE: the fit sums are cleared, the prediction is loaded from ``SEED_OFFSET`` and ``SEED_SPACING``, the frame counters are cleared, and the next mark can start a frame. Clearing ``RUN`` never breaks the frame slot in progress. Setting ``RUN`` again before the drain only moves STOPPED to DRAINING, so a late fit of the old acquisition can never overwrite the new seed.

Window
------

The window table (``u_window/u_table``) holds 256 coefficients ``c[k]``, one in bits 15:0 of each word, unsigned with 15 fractional bits (32768 is 1.0). Position ``t`` of a slot uses ``c[t]`` for ``t < 256`` and ``c[511 - t]`` otherwise. The windowed sample is

``y = sat(rnd(x * c, 29 - W), W)``

so a flat window (every ``c = 32768``) passes a sample unchanged at W = 14. Zero slots and the rest of a broken slot feed ``y = 0``.

FFT
---

The FFT (``u_fft``) is a radix-2^3 single-path delay-feedback transform with decimation in frequency. It takes one real input a cycle and gives one complex output a cycle, each component W bits. The output of a slot leaves in bit-reversed order: output position ``p`` (0 to 511) holds bin ``bitrev_9(p)``.

The transform is defined on an array ``x[0..511]`` of complex values, the slot's windowed samples with zero imaginary parts. Nine butterfly stages run in order, each followed by the rotation in the table below. Position bits are those of the array index ``p``.

Butterfly of stage s (s = 1 to 9, distance ``D = 2^(9-s)``): for every ``p`` whose bit ``9-s`` is 0, with ``a = x[p]`` and ``b = x[p + D]``, ``x[p] = f(a + b)`` and ``x[p + D] = f(a - b)`` for each component, where

``f(v) = sat((v + 1) >>> 1, W)`` if bit ``s-1`` of ``FFT_SCALE`` is 1, else ``f(v) = sat(v, W)``. The halved difference of the two extreme codes is ``2^(W-1)``, which needs the saturation.

================ ============================================== =======================================================================
after stage      applies where                                  rotation
================ ============================================== =======================================================================
1, 4, 7          bits (8,7), (5,4), (2,1) of p both 1           multiply by -j: ``(a, b) -> (b, sat(-a, W))``
2, 5, 8          bit 6, 3, 0 of p is 1                          multiply by ``W8^m``, ``m = p[8] + 2 p[7]`` (stage 2), ``p[5] + 2 p[4]`` (stage 5), ``p[2] + 2 p[1]`` (stage 8)
3                every p                                        twiddle ``W512^e``, ``e = p[5:0] * bitrev_3(p[8:6])``
6                every p                                        twiddle ``W512^e``, ``e = 8 * p[2:0] * bitrev_3(p[5:3])``
================ ============================================== =======================================================================

The W8 rotations use ``K = 11585`` (1/sqrt(2) with 14 fractional bits):

* ``m = 0``: unchanged.
* ``m = 1``: ``(sat(rnd((a + b) * K, 14), W), sat(rnd((b - a) * K, 14), W))``.
* ``m = 2``: as the -j rotation.
* ``m = 3``: ``(sat(rnd((b - a) * K, 14), W), sat(rnd(-(a + b) * K, 14), W))``.

The twiddle multipliers read the quarter-wave table ``u_fft/u_twiddle``. Word ``i`` (0 to 127) holds ``C = round(16384 cos(2 pi i / 512))`` in bits 31:16 and ``S = round(16384 sin(2 pi i / 512))`` in bits 15:0, both signed. Words 128 to 255 are not read. For an exponent ``e`` the table word is ``i = e mod 128`` and the quadrant ``q = e / 128`` (0 to 3) turns ``(C, S)`` into

============= ========= =========
q             c         s
============= ========= =========
0             C         S
1             -S        C
2             -C        -S
3             S         -C
============= ========= =========

and the product of ``(a, b)`` with ``W512^e = c - j s`` is ``(sat(rnd(a c + b s, 14), W), sat(rnd(b c - a s, 14), W))``.

After stage 9, ``x[p]`` is output position ``p``. Stage 1 feeds back through ``u_fft/u_delay256`` and stage 2 through ``u_fft/u_delay128`` (128 words used). Stages 3 to 9 feed back through flop chains of 64, 32, 16, 8, 4, 2 and 1 words. Each delay is exactly its depth, although a macro read takes two cycles from the address register to the read register and the butterfly returns from the read register to the write port in one cycle. Each delay macro therefore reads word ``(a + 2) mod D`` on port 1 while it writes word ``a`` on port 0, and the two ports never address one word in one cycle.

``FFT_SCALE`` resets to ``0x1FF``, one halving in each stage. It saturates only at the extreme codes, where a halved difference reaches ``2^(W-1)`` or a component of exactly ``-2^(W-1)`` meets a -j rotation. A halving per stage keeps the full 512-fold growth of a tone inside W bits, but it leaves a one-sample burst of 8191 codes only 16 LSB high in every line. For burst interferograms software should clear the bits of the stages that do not need them. A burst whose windowed samples sum in magnitude to less than ``2^(W-1) - 2^(W-5)`` never saturates with ``FFT_SCALE = 0``, and a line then keeps the burst's full height. The margin covers the rounding of the rotations to 14 bits, which keeps every component within 179 LSB of the exact transform at W = 13 and 351 LSB at W = 16, so a sum of exactly ``2^(W-1) - 1`` can still saturate. ``FFT_OVERFLOW`` tells software that a setting was too bold.

Line phase
----------

The line unit (``u_line``) takes the outputs of good frame slots only. Line ``k`` (0 to 255) is bin ``k``, which leaves at the even output position ``p = 2 bitrev_8(k)``. The lines of a frame therefore arrive every other cycle in the order ``k = bitrev_8(i)``, i = 0 to 255, starting with line 0 and ending with line 255.

Each line ``(a, b)`` is written unchanged to the bin buffer (see `Rotate-accumulate`_) and enters a pipelined CORDIC in vectoring mode, one iteration a stage, with W + 4 bits for x and y.

1. ``x = 4a``, ``y = 4b``, ``z = 0``. If ``a < 0``: ``x = -4a``, ``y = -4b``, ``z = 0x8000``.
2. For ``i = 0`` to 14: if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``. z is 16 bits and wraps.
3. The phase is ``phi = z`` (signed 16 bits) and the magnitude is ``mag = x >>> 2``.

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1``, which is ``round(65536 atan(2^-i) / (2 pi))``. The magnitude includes the CORDIC gain of about 1.647.

The fit weight is ``w = mag >> (W - 10)``, 12 bits, for lines 1 to 255, and 0 for line 0. Line 0 is the DC bin of a real signal. Its phase is 0 or half a turn whatever the comb offset, so it would bias the fit, but it is still measured, stored and accumulated.

Unwrap
~~~~~~

Each phase is unwrapped against the prediction, the offset ``o`` and spacing ``s`` that the fit unit holds (both 24-bit signed, modulo one turn).

* ``p24 = o + s k`` exactly (33-bit signed, LSB 2^-24 turn)
* ``p16 = rnd(p24, 8)`` (25-bit signed, LSB 2^-16 turn)
* ``d = (phi - p16) mod 2^16``, read as signed 16 bits
* ``phi_u = p16 + d`` (25-bit signed)

The line unit latches ``o``, ``s`` and the fit unit's turn counters when line 0 of a frame reaches the unwrap stage, and uses them for the whole frame. Because a slot lasts 512 cycles and a fit leaves 637 cycles after its frame's last sample, the frame in slot i is always unwrapped against the latest fit from a slot no later than i - 2, or against the seed if there is none since the run start. A frame that follows another directly therefore uses the fit of the frame before that one.

Capture range. A frame is unwrapped correctly when ``|(o_true - o) + (s_true - s) k| < 1/2`` turn on every weighted line. With a zero seed this holds only for a spacing error below ``1/(2 * 255)`` turn per line, a burst within one sample of the frame mark. Software that knows roughly where the burst lies should seed the spacing with minus its delay from the mark in samples divided by 512, and the offset with its expected phase.

Fit
---

The fit unit (``u_fit``) sums each frame's lines and keeps five forgetting sums, ``Sw``, ``Swk``, ``Swkk``, ``Swp`` and ``Swkp``, of ``w``, ``w k``, ``w k^2``, ``w phi_u`` and ``w k phi_u``. The frame sums ``Fw`` to ``Fwkp`` start at zero with line 0 of each good frame and add every line exactly.

At the end of each good frame the frame sums are merged:

1. Turn correction. The frame was unwrapped against a prediction that may since have been moved by whole turns (see step 5 below). With ``dO`` and ``dS`` the turns removed from offset and spacing between the latch at line 0 and now, ``Fwp -= 2^16 (dO Fw + dS Fwk)`` and ``Fwkp -= 2^16 (dO Fwk + dS Fwkk)``. The factor 2^16 is one turn in the LSB of ``phi_u``.
2. Forgetting. Each sum ``S = S - dec(S) + F`` with ``dec(S) = S / 2^m`` rounded away from zero (``ceil`` of the magnitude with the sign of S), where m is ``FORGET`` (0 to 7). The sums of a dark frame therefore decay to exactly zero, and ``m = 0`` keeps the latest frame alone.
3. Solve. ``det = Sw Swkk - Swk^2`` and the numerators ``No = Swkk Swp - Swk Swkp`` and ``Ns = Sw Swkp - Swk Swp`` give ``O = trunc(256 No / det)`` and ``Sp = trunc(256 Ns / det)``, both truncated towards zero, in units of 2^-24 turn and 2^-24 turn per line.
4. Singular fits. The frame sends no fit and increments ``SINGULAR_COUNT`` if ``Sw < MIN_WEIGHT``, or ``det < Sw^2`` (a weighted spread of line index below one line), or ``det = 0``, or ``O`` or ``Sp`` lies outside ``[-2^31, 2^31)``. The prediction and the sums then stay as merged, and no accumulate pass runs for the frame.
5. Wrap. Otherwise the fit words are the low 24 bits, ``fit_offset = O mod 2^24`` and ``fit_spacing = Sp mod 2^24`` read as signed, and ``nO = (O - fit_offset) / 2^24`` and ``nS = (Sp - fit_spacing) / 2^24`` are the whole turns removed. The sums follow: ``Swp -= 2^16 (nO Sw + nS Swk)`` and ``Swkp -= 2^16 (nO Swk + nS Swkk)``. The prediction becomes the fit, and 8-bit turn counters (modulo 256) add ``nO`` and ``nS``. ``dO`` and ``dS`` in step 1 are the differences of these counters from the values latched with the prediction, read as signed 8-bit numbers.
6. Output. ``fit_valid`` pulses for one cycle with ``fit_offset`` and ``fit_spacing``, which hold until the next fit. The fit and the bin-buffer half of its frame go to rotate-accumulate.

Without step 5 a drifting offset would either overflow the words after about 12,800 frames or, modulo a turn, unwrap new lines half a turn away from the stored sums.

With every sum at its largest (m = 7, all 255 weighted lines at w = 4095 and ``|phi_u| < 2^24``), the sums fit in 27, 35, 43, 53 and 61 bits (the last two signed), and the sums are held at those widths. At run start, and in reset, all sums and turn counters are zero.

Rotate-accumulate
-----------------

The bin buffer (``u_rotacc/u_bins``, 512 words) holds two frames of lines. Word ``256 h + k`` holds line ``k`` of a frame as ``{re, im}``, each the FFT's W-bit value sign-extended to 16 bits. ``h`` alternates between good frames, singular ones included, and returns to 0 only at a core reset.

After each fit, one accumulate pass reads that frame's 256 lines in line order and rotates each by the angle ``theta = -(o + s k)``, where ``a16 = rnd((o + s k) mod 2^24, 8) mod 2^16`` and ``theta = (-a16) mod 2^16``. Rotation is a second pipelined CORDIC, one iteration a stage, with W + 4 bits for x and y.

1. ``x = 4 re``, ``y = 4 im``, ``z = theta``. If bits 15 and 14 of theta differ (a quarter turn or more away): ``x = -4 re``, ``y = -4 im``, ``z = theta + 0x8000``.
2. For ``i = 0`` to 14: if ``z >= 0`` (signed) then ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``.
3. The gain is removed: ``I = rnd(39797 x, 18)`` and ``Q = rnd(39797 y, 18)``. 39797 is ``2^16`` divided by the gain of 15 iterations.

The I and Q accumulators (``u_rotacc/u_accum_i`` and ``u_accum_q``) hold 256 signed 32-bit words. A pass sets ``acc[k] = sat(acc[k] + I, 32)`` (and likewise for Q) by read, add and write. The first pass after a clear request writes ``I`` and ``Q`` in place of the sums.

``HOLD`` and the clear request are sampled at the start of each pass, the cycle in which it would read line 0. With ``HOLD`` at 1 the pass is skipped entirely, so software reads a consistent spectrum. A clear request is consumed by the first pass that is not skipped. Neither ever splits a pass. ``PASS_COUNT`` counts the passes that ran and steps at the start of each. A pass already under way when ``HOLD`` is set completes. A pass ends within 280 core_clk cycles of its start, so a spectrum read from 300 core_clk cycles after the response to the write that set ``HOLD`` is consistent.

The pass of frame n starts with its fit at L(n) + 637 and writes its last accumulator word about 278 cycles later. Frame n + 2 writes line 0 of the same half of the bin buffer at about L(n) + 1053, so the two never meet. Host reads of the accumulators and the bin buffer use port 1 in the cycles that a pass leaves free, and wait while a port 0 write to the same word is pending in the next three cycles, so a host read always returns the value after every write issued before it.

Host interface
--------------

The AXI4-Lite slave (``u_host``) runs on axi_clk and holds the configuration registers. The core half of a bridge in core_clk performs every access to the tables, the spectrum and the core status registers. A request crosses as a toggle with its address and data held until the core half toggles the acknowledge back with the response. Both toggles are plain timed registers, since the clocks are related, so a request is executed exactly once whichever core edge sees it first. Table writes and reads are accepted only in STOPPED with the pipeline drained, and are answered with SLVERR otherwise. The register map and the outcome of every collision are in the interface description.

Pipeline and latency
--------------------

========================== ==================================================================== =======================
unit                       stages                                                               latency (cycles)
========================== ==================================================================== =======================
sample input and window    input register, table address, two-cycle table read, multiply          5 from the pin
FFT                        nine butterflies, -j, W8 and twiddle rotations, delay macros           24 after position 511
line phase                 selection, quadrant, 15 CORDIC iterations, unwrap                      19
fit                        products and frame sums, merge, two dividers side by side              80 after line 255
fit output                 output register at the east edge                                       1
========================== ==================================================================== =======================

One sample enters per cycle and one fit leaves per frame, so a sustained stream of back-to-back frames gives one fit every 512 cycles. The fit of frame n must leave within 700 cycles of L(n), the servo loop's budget. The testbench measures the worst case as ``fit_latency_cycles``, 637 cycles in the workload run, 63 cycles inside the budget.

Floorplan
---------

The outline is a rectangle of 1.5:1 at 46% utilization, counting standard cells (taps, buffers and clock cells included, fill and decap excluded) and macros over the core area. Signals route on met1 to met4. The grid uses met1 rails, met4 straps over the standard cells and met5 straps across the whole core, joined by via4 to each macro's met4 supply ring. The block's supply pins are the met5 straps.

The south row holds ``u_window/u_table``, ``u_fft/u_delay256``, ``u_fft/u_delay128`` and ``u_fft/u_twiddle`` from west to east, in the order of the data flow, orientation R0 so that port 1 faces the logic. The north row holds ``u_rotacc/u_bins``, ``u_rotacc/u_accum_i`` and ``u_rotacc/u_accum_q`` from x of about 640 um to 2,520 um, orientation MX so that port 1 faces the logic. Both rows leave a channel of about 100 um to the core edge for port 0 and about 120 um between macros. Soft placement blockages cover the channels between macros, and halos keep standard cells 10 um from each macro.

The logic band between the rows, about 650 um high, is placed without fences or guides, so each unit settles where its connections pull it. We read the placed database of run R15 by unit (the middle 80% of each unit's cells):

=================================== ================================ ===========================================================
unit                                x, y (um)                        reason
=================================== ================================ ===========================================================
window (``u_window``)               410 to 740, 270 to 610           sample pins on the west edge and the window table
FFT stages 1 and 2, rotation 2      1,080 to 2,000, south channel    the ports of the delay and twiddle macros
FFT stages 3 and 6, twiddle 6       1,630 to 2,630, 560 to 890       the twiddle table in the south-east
FFT stage 4, twiddle 3              1,060 to 1,740, 540 to 1,170     between the twiddle table and the middle
FFT stages 5, 7 and 8, rotation 5   100 to 800, 620 to 920           beside the window, towards line phase
FFT stage 9, rotation 8             230 to 480, 1,130 to 1,520       next to line phase
line phase (``u_line``)             440 to 720, 980 to 1,630         the last FFT stage and the fit
fit (``u_fit``)                     750 to 1,870, 820 to 1,180       line phase in the west, rotate-accumulate and fit pins in the east
rotate-accumulate (``u_rotacc``)    1,180 to 2,440, 1,120 to 1,310   under the north row that holds its macros
host (``u_host``)                   780 to 970, 600 to 910           the table, configuration and spectrum paths to every unit
=================================== ================================ ===========================================================

The fit is the largest unit (19,000 cells) and sits in the middle of the band, between its source in the west and its two sinks in the north-east and east, so its output register and pins at the east edge are reached over about 900 um. The host sits in the middle of the west half, since it reaches the tables of every unit, and its AXI4-Lite paths to the north-west pins have the 10.8 ns budgets. The FFT follows its macros. Guiding the units by region was not tried, and the clock structure does not rely on it.

Pins follow the data flow: samples on the west edge, fits on the east edge, AXI4-Lite on the north edge west of the north macro row, and scan on the south edge. The clock and reset pins and both clock muxes sit on the north edge above the channel between ``u_bins`` and ``u_accum_i``, so the trunks drop straight into the logic band.

Size derivation. The first estimate is about 0.55 mm2 of standard cells and 1.43 mm2 of macros (four 256x32 macros at 0.191 mm2 each in the south row, two more and the 0.285 mm2 512x32 macro in the north row). At 46% the core is (0.55 + 1.43) / 0.46 = 4.30 mm2, so 2,540 x 1,690 um at 1.5:1. The south row is 4 x 479.8 + 3 x 120 = 2,279 um wide and the north row 683.1 + 2 x 479.8 + 2 x 120 = 1,883 um. The outline is fixed at RTL freeze from the cell area of the first routed run (see Size).

Clocking
--------

Each tree is rooted at its ``clock_mux`` below the clock pins. Every clock gate moves to the middle of its flops, and its own tree of ``sky130_fd_sc_hd__clkbuf`` cells is built below it. Ungated flops and macro clock pins are gathered by 100 um tiles into groups of at most 16, each driven by the smallest clock buffer that holds its estimated load (``clkbuf_4`` up to 30 fF, ``clkbuf_8`` up to 70 fF, else ``clkbuf_16``), because these buffers never stop. Gates are clustered by at most eight within 350 um, and each cluster gets a branch buffer. A group joins the branch of the nearest gate cluster within 300 um, since it arrives about a nanosecond ahead of the gates' flops anyway, and the remaining groups form branches of their own. Branch buffers stand in stacks on the line from the mux to their region, fed by region, relay and trunk buffers beside the mux. After the tree, the 97th percentile of all sinks is the target. Below each gate whose flops arrive at least 0.2 ns ahead of it, every tree buffer with an estimated load of at most 35 fF becomes a ``clkbuf_8``, and a branch whose every gate and group is at least 0.25 ns early takes a ``clkbuf_8`` if its load is at most 250 fF. The late banks that set the target keep their ``clkbuf_16``. Each gate or group that is still early is then padded to the target: behind the gate for a gate, so that the pads stop with it, and ahead of the group with ``clkdlybuf4s50``, ``clkdlybuf4s25`` and ``clkbuf_1`` cells for a group. The balance reads placement estimates, and routed branch wires can land up to 0.2 ns from them, so the ECO stage on the routed database reads the extracted arrivals at ss, and each gate or group whose earliest ordinary flop is more than 0.55 ns ahead of the latest gets a ``clkbuf_1`` ahead of its clock input. Insertion delay is at most 3.5 ns at ss on every sink, and skew among ordinary flops is at most 0.6 ns. Offsets at macro clock pins and their port registers are scheduled up to 1.5 ns, each listed with the path it serves in ``constraints/skew_schedule.tcl``. The schedule places both clock pins of every SRAM 0.40 ns ahead of the ordinary flops, each on a group of its own (see `Skew schedule`_). The two trees are balanced to each other within the ordinary skew limit.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. They sit at the leaves, one for each bank of at most 64 flops, enabled by the bank's valid. A bank with a synchronous reset includes the reset in its enable. No gate sits at a tree root. Macro clock pins, and the port registers that drive the macro's inputs, stay ungated, and an idle macro is deselected by its chip select. The read registers behind each macro output are gated, one gate for each port that is read. The macro registers its select once more, so a read runs in the cycle after the select register's, and the gate's enable is a registered copy of that select (``read0_q``, ``read1_q``, reset to 0). A read register is therefore clocked only at the edge that ends a read of its port, still with no logic in front of it, and holds the last word read while the macro is idle. The kit's macro model leaves its output undefined from 1 ns after every rising edge, so an ungated read register also held a valid word only in the cycle after a read, and no consumer depends on more. With acquisition stopped and core_clk running, every datapath bank and every read register is gated, and standard-cell power must stay at most 15% of full load. Release 1.1 holds it to 13%, about three times the 0.7 points that one change of clock wiring moved it in run R21, below the standby budget. Its clock network must also stay at most 21.0 mW on the sign-off workload. Idle is measured over 2,048 core_clk cycles from 400 cycles after both resets are released, with the block configured and stopped and the host reading configuration registers every 60 cycles, and full load over 2,048 cycles of the sustained workload from its second fit, each at tt with the parasitics of the layout.

Skew schedule
-------------

The tables below show where an offset moves margin, and the schedule drawn from them: both clock pins of each of the seven SRAM macros 0.40 ns ahead of the mean of the ordinary flops at ss, and the port registers with the ordinary flops. ``constraints/skew_schedule.tcl`` lists it, and run R22, the clean-checkout build of commit 9425343, built and signed it off: its fourteen macro clock pins routed at -0.346 to -0.568 ns from the ordinary flops' mean at ss, within 0.25 ns of -0.40 ns, with idle power at 14.7% of full load.

A macro launches its read data on the falling edge of its clock, half a cycle before the read register captures it, so a read path has more than 3 ns of setup slack and 6 ns of hold slack. Its inputs are captured on the rising edge. The addresses and selects (addr0, csb0, web0, addr1, csb1), and the write data of the tables, come straight from port registers, so such a write path has about 9 ns of setup slack and only the hold margin that the tree and the hold repair leave it. The delay macros take their write data from the butterfly. The loop of each delay macro runs from the read register through the subtract to din0 in one cycle, and keeps more than 2 ns of setup slack without an offset. Wmask0 is tied high, so it has no path.

Paths without an offset
~~~~~~~~~~~~~~~~~~~~~~~

The tables are from the routed layout of run R16, which has no offset scheduled, with sign-off's extracted parasitics. Each corner was timed in its own session in functional mode, as sign-off times it: 5% OCV on cells and nets, the macros' corner derates and propagated clocks. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95. Hold at ss is not shorter than hold at ff on any of these paths.

Clock arrivals are late rising edges at ss, given as the offset from the mean of the 10,595 ordinary flops (3.176 ns). Those flops spread from -0.269 to +0.248 ns.

An offset d at a macro's clock pins moves its read launch and its input capture by the same amount. The setup slack of a read path changes by -d and its hold slack by +d, and the setup slack of a write or loop path changes by +d and its hold slack by -d. Paths into the write port registers and out of the read registers do not move, since the port registers are not offset. At ff an offset is taken as 0.37 of its value at ss, the ratio of the ordinary flops' mean arrivals at the two corners (1.167 and 3.176 ns). A candidate of d = -0.40 ns at ss therefore moves hold at ff by about 0.15 ns. The last two columns give each path's slack with that candidate.

Every path is the worst of its group, named by its launch and capture pins inside the macro's wrapper. Slacks are in ns.

Window table (``u_window/u_table``): clk0 at +0.118 ns, clk1 at -0.218 ns. The 51 write port registers arrive at -0.182 to +0.149 ns and the 48 read registers at -0.162 to +0.229 ns.

=================== =========================== ====== ============================== ====== ======= =======
path                worst setup                 setup  worst hold                     hold   setup   hold
                                                at ss                                 at ff  d=-0.40 d=-0.40
=================== =========================== ====== ============================== ====== ======= =======
read                dout0[7] > rdata0[7]        +3.361 dout1[11] > rdata1[11]         +6.127 +3.761  +5.980
write               addr1_q[7] > addr1[7]       +9.407 din0[12] > din0[12]            +0.091 +9.007  +0.238
into port registers scan_in[0] > web0_q         +3.050 stage_last[1] > csb1_q         +0.200 +3.050  +0.200
from read registers rdata1[0] > product_low[21] +0.843 rdata1[2] > scan_lockup_0_1372 +0.201 +0.843  +0.201
=================== =========================== ====== ============================== ====== ======= =======

Stage 1 delay (``u_fft/u_delay256``): clk0 at +0.064 ns, clk1 at +0.083 ns. The 19 write port registers arrive at -0.083 to +0.085 ns and the 13 read registers at -0.082 to -0.026 ns.

=================== ====================== ====== =========================== ====== ======= =======
path                worst setup            setup  worst hold                  hold   setup   hold
                                           at ss                              at ff  d=-0.40 d=-0.40
=================== ====================== ====== =========================== ====== ======= =======
read                dout1[19] > rdata1[19] +4.234 dout1[18] > rdata1[18]      +6.245 +4.634  +6.098
write               addr0_q[3] > addr0[3]  +9.441 addr1_q[7] > addr1[7]       +0.200 +9.041  +0.347
loop                rdata1[23] > din0[19]  +2.530 rdata1[28] > din0[31]       +0.725 +2.130  +0.872
write data          halve > din0[9]        +5.841 input_re[12] > din0[31]     +0.360 +5.441  +0.508
into port registers scan_in[2] > web0_q    +3.203 stage_first[2] > addr0_q[0] +0.210 +3.203  +0.210
from read registers rdata1[22] > out_re[4] +3.316 rdata1[28] > core_ready     +0.172 +3.316  +0.172
=================== ====================== ====== =========================== ====== ======= =======

Stage 2 delay (``u_fft/u_delay128``): clk0 at +0.053 ns, clk1 at -0.113 ns. The 19 write port registers arrive at -0.159 to +0.078 ns and the 26 read registers at -0.097 to +0.077 ns.

=================== ============================= ====== ============================== ====== ======= =======
path                worst setup                   setup  worst hold                     hold   setup   hold
                                                  at ss                                 at ff  d=-0.40 d=-0.40
=================== ============================= ====== ============================== ====== ======= =======
read                dout1[2] > rdata1[2]          +3.349 dout1[22] > rdata1[22]         +6.213 +3.749  +6.066
write               addr1_q[7] > addr1[7]         +9.128 csb0_q > csb0                  +0.244 +8.728  +0.391
loop                rdata1[20] > din0[27]         +2.265 rdata1[12] > din0[13]          +0.588 +1.865  +0.735
write data          position[1] > din0[12]        +4.574 input_re[9] > din0[25]         +0.402 +4.174  +0.549
into port registers scan_lockup_5_56 > addr1_q[0] +3.832 addr1_q[2] > addr0_q[2]        +0.259 +3.832  +0.259
from read registers rdata1[17] > out_re[4]        +2.345 rdata1[2] > scan_lockup_4_1347 +0.293 +2.345  +0.293
=================== ============================= ====== ============================== ====== ======= =======

Twiddle table (``u_fft/u_twiddle``): clk0 at -0.064 ns, clk1 at -0.136 ns. The 51 write port registers arrive at -0.197 to +0.004 ns and the 64 read registers at -0.153 to +0.004 ns.

=================== ============================ ====== ============================= ====== ======= =======
path                worst setup                  setup  worst hold                    hold   setup   hold
                                                 at ss                                at ff  d=-0.40 d=-0.40
=================== ============================ ====== ============================= ====== ======= =======
read                dout0[2] > rdata0[2]         +3.529 dout0[27] > rdata0[27]        +6.189 +3.929  +6.042
write               din0[1] > din0[1]            +9.004 din0[28] > din0[28]           +0.234 +8.604  +0.381
into port registers req_addr[9] > web0_q         +1.835 exponent[4] > addr1_q[4]      +0.175 +1.835  +0.175
from read registers rdata0[19] > twiddle_sin[16] +2.327 rdata0[22] > scan_lockup_6_66 +0.235 +2.327  +0.235
=================== ============================ ====== ============================= ====== ======= =======

Bin buffer (``u_rotacc/u_bins``): clk0 at -0.039 ns, clk1 at +0.045 ns. The 53 write port registers arrive at -0.108 to +0.060 ns and the 32 read registers at -0.068 to +0.037 ns.

=================== =============================== ====== =============================== ====== ======= =======
path                worst setup                     setup  worst hold                      hold   setup   hold
                                                    at ss                                  at ff  d=-0.40 d=-0.40
=================== =============================== ====== =============================== ====== ======= =======
read                dout1[13] > rdata1[13]          +4.206 dout1[4] > rdata1[4]            +6.223 +4.606  +6.076
write               csb1_q > csb1                   +9.558 addr1_q[0] > addr1[0]           +0.179 +9.158  +0.326
into port registers scan_lockup_2_1449 > din0[19]   +4.042 input_k[2] > addr0_q[2]         +0.181 +4.042  +0.181
from read registers rdata1[30] > scan_lockup_4_1203 +3.816 rdata1[29] > scan_lockup_3_1250 +0.202 +3.816  +0.202
=================== =============================== ====== =============================== ====== ======= =======

I accumulators (``u_rotacc/u_accum_i``): clk0 at +0.107 ns, clk1 at -0.061 ns. The 51 write port registers arrive at -0.149 to +0.107 ns and the 32 read registers at -0.010 to +0.017 ns.

=================== ========================= ====== ============================== ====== ======= =======
path                worst setup               setup  worst hold                     hold   setup   hold
                                              at ss                                 at ff  d=-0.40 d=-0.40
=================== ========================= ====== ============================== ====== ======= =======
read                dout1[9] > rdata1[9]      +4.237 dout1[11] > rdata1[11]         +6.181 +4.637  +6.034
write               din0[8] > din0[8]         +8.964 csb0_q > csb0                  +0.126 +8.564  +0.273
into port registers accum_write_k[0] > csb1_q +1.613 addr0_q[1] > addr1_q[2]        +0.230 +1.613  +0.230
from read registers rdata1[6] > sum_i[30]     +3.545 rdata1[2] > scan_lockup_4_1250 +0.248 +3.545  +0.248
=================== ========================= ====== ============================== ====== ======= =======

Q accumulators (``u_rotacc/u_accum_q``): clk0 at -0.064 ns, clk1 at -0.091 ns. The 51 write port registers arrive at -0.166 to +0.105 ns and the 32 read registers at -0.224 to -0.023 ns.

=================== ========================= ====== ====================== ====== ======= =======
path                worst setup               setup  worst hold             hold   setup   hold
                                              at ss                         at ff  d=-0.40 d=-0.40
=================== ========================= ====== ====================== ====== ======= =======
read                dout1[4] > rdata1[4]      +3.972 dout1[26] > rdata1[26] +6.229 +4.372  +6.082
write               addr0_q[4] > addr0[4]     +9.236 din0[3] > din0[3]      +0.182 +8.836  +0.329
into port registers accum_write_k[0] > csb1_q +1.010 din0[24] > addr0_q[3]  +0.168 +1.010  +0.168
from read registers rdata1[1] > sum_q[27]     +2.935 rdata1[31] > sum_q[31] +0.313 +2.935  +0.313
=================== ========================= ====== ====================== ====== ======= =======

The short flop-to-flop delays of FFT stages 3 to 9 are ordinary paths and no offset moves them. Their worst hold at ff in R16 is +0.125 ns (stage 3) to +0.206 ns (stage 9), the same margin the write paths have.

Decision
~~~~~~~~

Read setup, read hold and write setup keep 3.3 ns or more in every table, and the delay loops keep 2.2 ns of setup. Hold at ff on the write paths (+0.091 to +0.244 ns) is the only short side, so an offset of -0.40 ns on both clock pins of every macro moves margin there, at a cost only to sides with nanoseconds to spare. No setup path of a macro needs a positive offset. The port registers keep an offset of zero, since hold at ff is as short on their logic side as on their macro side, and an offset there would only move that margin from one side to the other.

In that schedule each macro's entry (commit fe4ea56, ``constraints/skew_schedule.tcl``) names its two clock pins, the offset of -0.40 ns, the paths it serves (port registers to din0, addr0, csb0, web0, addr1 and csb1, and for the delay macros the butterfly's registers to din0) and the write hold at ff from the tables above as its reason. With -0.40 ns and the tree's tolerance of 0.15 ns early and 0.10 ns late, every macro clock pin arrives ahead of the earliest ordinary flop of R16 (-0.269 ns), so hold into a macro no longer depends on where its port registers fall. The smallest margin the offset costs is the delay128 loop, +1.865 ns at ss in the last column above.

How the schedule is built
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock hook (``flow/cts_repair.tcl``) applies a schedule after the tree and the leaf splits, ahead of the sink balance. Each scheduled pin gets a group of its own, a ``clkbuf_16`` placed just outside the macro edge nearest to the pin that drives that pin alone. Its input is the input net of whichever ungated group of the same clock within 400 um of the pin arrives earliest, the pin's own group included. That is a branch net that already reaches the pin's neighbourhood, so the new group adds little wire that toggles while acquisition is stopped, and it starts at a branch's arrival, ahead of the groups that the sink balance pads. The sink balance leaves the scheduled groups out. After the tree balance, each is padded, or loses its pad, until it lies within 0.15 ns early and 0.10 ns late of the ordinary mean plus its offset, and the hook stops the flow with FLW-0943 if one does not. Placement estimates take every clock wire with met3's values, and from them to global routes the scheduled pins moved by -0.11 to +0.10 ns in a tree-stage trial, so the hook then routes the block globally with the routing stage's layer adjustments and clock nets on the default rule, and pads or trims each scheduled group again on global-route parasitics in up to three rounds, rerouting incrementally the nets that each round touches. A group still outside its window there gets a warning (FLW-0960), not a stop, since the routed check below decides. The global routes are then discarded, the clock nets get their rules back, and the stage goes on with placement estimates. ``scripts/clock_report.tcl`` measures every listed pin against its offset on the routed database, and fails an entry more than 0.25 ns from it or beyond 1.5 ns. With the empty schedule the hook builds the same tree as before it could build a schedule (the same database checksum at the tree stage of R20's placement).

Versions tried from R16's placement (R20's is the same):

====================================================================== ==============================================================
version                                                                result
====================================================================== ==============================================================
one ``clkbuf_16`` beside the earliest group for both pins               run R19: the far pin 0.67 ns of slew at ss once routed
a group for each pin, on the entry's earliest group's input             tree stage: that branch slower, latest sink 3.496 ns
a feed beside the earliest group, then a group for each pin             tree stage: window table clk0 at -0.074 ns
a feed beside the earliest group's branch buffer, with relays           tree stage: window table clk0 at +0.004 ns
a feed beside the earliest group's branch buffer, without relays        run R21: sign-off passed; idle power 15.1%, window offsets off
a group for each pin on the earliest branch net within 400 um           run R22, with the window met again on global routes: every check passes
====================================================================== ==============================================================

Run R21 (commit fe4ea56) built the schedule with the fifth version from a clean checkout. At its tree stage the macro clock-pin offsets were -0.387 to -0.501 ns, insertion delay 3.461 ns and skew 0.398 ns, against 3.440 and 0.360 ns without a schedule. Write hold at ff on the macros was +0.313 to +0.382 ns there, against +0.169 to +0.227 ns without a schedule, and the delay loops kept +2.990 and +3.030 ns of setup at ss. Sign-off passed on the routed database, with setup +0.541 ns and hold +0.086 ns, and the macro clock pins saw at most 0.313 ns of slew at ss. Two own checks failed:

- Idle power was 15.1% of full load (15.333 of 101.864 mW) against 15%. The clock class rose by 0.745 mW over the run without a schedule, mostly the switching of the seven feed wires, which run from beside the clock mux to the macros next to the branch wires and toggle while acquisition is stopped.
- The window table's pins routed at -0.679 and -0.696 ns, more than 0.25 ns from -0.40 ns. Its feed is the longest clock net of the block, and its extracted wire capacitance was 0.71 of the placement estimate on which the hook padded it.

The other twelve pins routed at -0.332 to -0.571 ns, and insertion delay and skew were 3.441 and 0.560 ns.

The sixth version, at the tree stage of R20's placement with R21's entries, gave offsets of -0.396 to -0.515 ns, insertion delay 3.440 ns, skew 0.360 ns, at most 0.10 ns of slew on the macro clock pins and 984 hold buffers. Vectorless clock power at tt on placement parasitics rose 0.3 mW over the tree without a schedule, where R21's feeds rose 0.8 mW by the same measure and 0.745 mW of idle power once routed. Timed on global routes, its pins spread to -0.308 to -0.591 ns, so the hook now meets the window a second time on global routes (commit 9425343), which added three pads and left the pins at -0.310 to -0.528 ns.

Run R22 built that version from a clean checkout. Sign-off passed with setup +0.475 ns at ss and hold +0.078 ns (ff, shift mode). On the final database, at ss with extracted parasitics:

- The macro clock pins arrive -0.346 to -0.568 ns from the ordinary flops' mean (2.914 to 3.454 ns, mean 3.158 ns), each within 0.17 ns of its listed -0.40 ns. From global routes to the extracted layout they moved by -0.18 to +0.18 ns.
- Insertion delay is 3.454 ns and skew among ordinary flops 0.540 ns.
- The worst hold in functional mode at ss and tt no longer ends at a macro input, as it did in R18 (``u_window/u_table/u_macro/din0[10]``, +0.340 ns at ss), but at a flop-to-flop delay of FFT stage 4 (+0.481 ns at ss, +0.187 ns at tt, +0.086 ns at ff), so every write path into a macro holds more than that. The write-path hold at ff of each macro with the offset was not tabulated path by path.
- Idle power is 14.7% of full load (14.888 of 101.393 mW), 0.30 mW over R20, and 984 hold buffers take 1.14% of the standard-cell area.

The pins' offsets at tt and ff are -0.181 to -0.306 ns and -0.123 to -0.197 ns, near the 0.37 ratio assumed above.

Release 1.1 gates the read registers, which took the ungated groups that some feeds had started from, so a feed may also start on a clock gate's input net or on a net up to 800 um away that arrives 0.3 ns earlier. In its build, run R25, the macro clock pins arrive -0.285 to -0.605 ns from the ordinary flops' mean (2.881 to 3.420 ns, mean 3.086 ns) at ss with extracted parasitics, each within 0.21 ns of its listed -0.40 ns. Sign-off's worst hold at ff in functional mode is +0.075 ns.

Routing can move a scheduled pin further from its listing than the clock report's 0.25 ns tolerance (accum_q's clk1 ended 0.254 ns early in run R28). The ECO stage therefore measures every scheduled pin on the extracted parasitics against the ordinary flops' mean, and a pin that arrives more than 0.15 ns earlier than its listing gets a clkbuf_1 ahead of its group, as the stage's skew pads do. A pin later than its listing can't be padded and is reported. In release 1.2's build, run R30, the stage padded delay128's clk1 (0.170 ns early) and accum_q's clk1 (0.269 ns early), and the macro clock pins arrive -0.347 to -0.512 ns from the ordinary flops' mean (2.870 to 3.428 ns, mean 3.104 ns) at ss with extracted parasitics, each within 0.12 ns of its listed -0.40 ns. Sign-off's worst hold at ff is +0.084 ns.

Timing budgets
--------------

Setup is timed at ss_100C_1v60 with 360 ps of uncertainty, and hold at ss and ff_n40C_1v95 with 50 ps. OCV is 5% early and late on cells and nets. The macros have only a typical view and are derated 25% slower and 10% faster at ss, and 20% faster and 10% slower at ff.

A macro's read data arrives 0.34 to 0.48 ns after the falling clock edge in the typical view, about 0.6 ns at ss with the derate, so a read has 12 - 6 - 0.6 - 0.36 = 5.0 ns to reach its register. The delay loop of each delay macro (read register, a W + 1 bit subtract, and about 850 um of wire to the write pins) has about 7 ns. At ss a full adder or a mux4 takes about 1.2 ns and a scan flop's clock to output about 0.8 ns, so a stage holds at most seven such levels and leaves about 1.5 ns for skew, OCV and wire. Each multiplier takes two stages and each CORDIC iteration one.

Size
----

========================== ===================================== ==========================
unit                       plan at W = 14 (cells)                first synthesis at W = 13
========================== ===================================== ==========================
window                     1,200                                 1,916
FFT                        16,000                                27,558
line phase                 4,500                                 7,395
fit                        8,500                                 18,971
rotate-accumulate          5,000                                 12,595
host, clocks and resets    2,500                                 1,671
total                      about 38,000                          70,106
========================== ===================================== ==========================

The first synthesis of the full RTL counted 72,631 cells at W = 14, so W is set to 13, the accepted width nearest the plan. The plan is corrected to about 70,000 cells and 0.64 mm2 of standard cells after synthesis, which grow to 0.90 mm2 with scan flops, taps and repair buffers after placement. Nothing was padded or cut. The larger units carry fast adders (the synthesis maps every wide add as a parallel-prefix tree), one adder pair for each CORDIC iteration, and two dividers, all to meet the 12 ns stage at the slow corner. The outline that 46% gives for the placed area at 1.5:1 is (0.90 + 1.43) / 0.46 = 5.06 mm2, so the core is 2,755 x 1,837 um.

RTL freeze and outline. The RTL is frozen at commit 41c027c, the state that run R06 took through the clock tree and routing. Any later change needs a reason from a report, a review or a failing test. After global routing and antenna repair, R06 holds 0.997 mm2 of standard cells (taps, buffers, clock cells, hold buffers and diodes included, no fill) and 1.429 mm2 of macros. At 46% the core is (0.997 + 1.429) / 0.46 = 5.273 mm2, so the outline at 1.5:1 is 2,812 x 1,875 um, which the floorplan now uses. Snapped to whole sites and rows the core is 2,811.98 x 1,874.08 um, and with the flow's margins of 10.12 um at the sides and 10.88 um at the top and bottom the die is 2,832.22 x 1,895.84 um, or 5,369,400 um2. R06 itself ran on the earlier core of 2,755 x 1,837 um, where its cells fill 48.0%.

The outline was derived again after run R11. Until commit fcdaf66 the constraints held every cell to 0.5 ns of slew, a limit meant for the SRAM inputs, and repair upsized cells to meet it. With cells at their Liberty limit and the SRAM inputs held to 0.5 ns by their own check, R11 holds 0.898 mm2 of standard cells by the same count, and a placement under the same constraints filled only 42.5% of the old core. At 46% the core is (0.898 + 1.429) / 0.46 = 5.057 mm2, so the outline at 1.5:1 is 2,754 x 1,836 um. Snapped, the core is 2,754.02 x 1,836.00 um and the die 2,774.26 x 1,857.76 um, or 5,153,909 um2. The RTL is unchanged.
