R03: placement after re-pipelining
==================================

R03 placed the RTL at FFT_WIDTH 13 after the stages named in R02 were re-pipelined (a third W8 rotation stage, local position counters in the FFT, two dividers with registered step decodes and a local divisor copy, one adder pair per CORDIC iteration, and each wide fit adder in a module with its register). The core grew to 2,755 x 1,837 um, the outline that 46% gives for R02's measured cell area at 1.5:1: (0.891 + 1.429) / 0.46 = 5.04 mm2.

The first attempt stopped in detailed placement::

    [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
    [WARNING DPL-0011] Padding check failed (1).
     u_fft/u_twiddle6/u_real/u_tree/_2118__2945
    [ERROR DPL-0033] detailed placement checks failed.

The placement improver moved a cell against a tie cell's padding after legalization. The flow now leaves the improver off (``ENABLE_DPO = 0``), and the run completed. Setup at ss after repair_design, with estimated parasitics and ideal clocks::

    wns max -0.79
    tns max -15.26

==================================== ======= ==========
group                                slack   endpoints
==================================== ======= ==========
u_fit/spread_negative                -0.79   1
u_fft/u_twiddle6/out_re              -0.74   8
u_fft/u_twiddle6/out_im              -0.45   5
u_fit/u_divide_offset/u_state        -0.43   30
u_fft/u_twiddle/csb0_q               -0.30   1
u_fit/u_divide_spacing/u_state       -0.09   6
==================================== ======= ==========

======================== ========= =========
figure                   R02       R03
======================== ========= =========
WNS (ns)                 -3.59     -0.79
TNS (ns)                 -420.8    -15.26
failing endpoints        over 300  51
cells after synthesis    72,631    70,106
utilization              53.8%     46.1%
======================== ========= =========

The worst slack is 6.6% of the period, a little over the 5% aimed for before the clock tree. The remaining paths are the fit's sign test after the 97-bit add, the stage-6 twiddle multiplier's final add, and the divider steps. The placement check, the floorplan check and ``signoff run --early`` (lock, sdc, constrained, exceptions and taps) pass on this database. Not run: repair_timing, the clock tree, routing and hold.
