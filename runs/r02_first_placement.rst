R02: first placement of the full design
=======================================

The first placement ran the full RTL at FFT_WIDTH 14 with the ABC speed script, on the planned 2,540 x 1,690 um core, without timing-driven global placement. It stopped after detailed placement. Setup after repair_design, before any repair_timing, read::

    wns max -3.59
    tns max -420.84
    core_clk period_min = 15.59 fmax = 64.16

The failing endpoints fell into a few groups (worst slack, endpoints):

======================================= ======= ==========
group                                   slack   endpoints
======================================= ======= ==========
u_fit/u_divide/u_state                  -3.59   75
u_fft/u_rotate5/out_im                  -3.40   14
u_fft/u_rotate2/out_im                  -3.31   14
u_fit/u_stage3/q                        -2.68   17
u_fft/u_rotate5/out_re                  -2.13   14
u_fit/u_stage1/q                        -1.81   24
u_fft/u_rotate8/out_re, out_im          -1.70   27
u_fft/u_rotate8/operand_re              -0.98   15
u_fit/u_held_wkp/q                      -0.92   16
u_line/split_low                        -0.49   6
======================================= ======= ==========

The paths show two causes. In the W8 rotations an operand's sign bit drives about 90 loads, and repair_design buffered it as a serial chain of six buffers (2.3 ns) ahead of the constant multiply, the final adder, rounding and saturation, all in one stage, with another 1 ns of wire to the output register. In the fit unit the solve-step decode fans out into the divider's start multiplexer ahead of a 74-bit subtract, whose carry runs through about 2 ns of wire buffers. Both are too much logic for one stage once wires are real, so the fix is in the RTL: a third stage in each W8 rotation with duplicated operand registers, and registered step decodes and a split subtract in the divider.

Placement also put the fit unit in the west and the FFT in the east, the reverse of the planned flow, and cell area grew from 0.641 mm2 after synthesis to 0.845 mm2 after repair. Taps add 0.046 mm2, so utilization reached 53.8% against the 46% target.

Not run: timing-driven placement (its first attempt made no progress in 25 minutes of repair inside global placement and was stopped), clock tree, routing and hold.
