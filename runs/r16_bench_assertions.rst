Bench: assertions from a random start, and the two surviving mutants
====================================================================

Assertions
----------

The fit unit's assertion "spacing quotient off the solve schedule" fired before any reset in runs that start from random register values. Its ``disable iff (!rst_n)`` does not help there, because the core reset synchronizer can read released on its first edges before a reset has arrived. Verilator runs of ``+test=idle`` with ``+verilator+rand+reset+2`` failed it on seeds 1, 6, 19 and 20 of 20, at about 18 ns::

    %Error: fit_unit.sv:873: Assertion failed in chitina_dcs_tb.dut.u_fit: spacing quotient off the solve schedule

The same cause fired three more assertions on the eleven bench tests from 20 random starts and an all-ones start (231 runs). The rotate-accumulate pass overlap and the FFT slot alignment fired on four seeds each and on the all-ones start at 6 ns, and the 512x32 wrapper's same-word check fired on the all-ones start at 18 ns.

Each of the four now waits for a first reset. An assertion-only flag (``reset_seen``) is set while ``rst_n`` is low and is read by nothing else, so synthesis drops it, and the cell and flop counts of the design are unchanged (4,419 cells and 675 flops as the mutant run reads it). After the change the 231 runs pass with no assertion firing. Each assertion was seen to fail once more on a bad input, made in a copy of the RTL and not committed:

=================== ================================================================ ==================================================================
assertion           bad input                                                        failing line
=================== ================================================================ ==================================================================
fit schedule        ``DIVIDE_CYCLES = 36``                                            ``[82326 ns] fit_unit.sv:886 ... spacing quotient off the solve schedule``
rotacc pass overlap pass start also on each pass event                                ``[82374 ns] rotacc_unit.sv:103 ... pass start while a pass reads the bin buffer``
FFT slot alignment  win_first also on win_last                                        ``[74742 ns] fft_unit.sv:118 ... win_first at slot position 511``
512x32 same word    bin buffer port 1 read at the write address on every bin write   ``[75054 ns] sram_512x32.sv:94 ... write and read of word 0 in one cycle``
=================== ================================================================ ==================================================================

The 256x32 wrapper has the same unguarded check. It did not fire in the 231 runs and was left as it is.

``signoff run --only bench,coverage,mutants`` after the change: bench 16 of 16, lines 99.545% (1,095 of 1,100), branches 98.417% (373 of 379), mutants 30 of 30 and 18 of 20 in control logic, the same figures as before.

Surviving mutants
-----------------

Two control mutants survive, as before:

- 102, ``rtl/fit_unit.sv:435``, ``!rst_n`` stuck at 1 in the logic of ``u_fit.clear_sums``. The specification states that the sums and turn counters are zero at run start and in reset. Nothing shows at the ports, because frames start only in ACQUIRE and entering ACQUIRE always issues a run start, which clears the sums again.
- 104, ``rtl/line_unit.sv:423``, ``unwrap_valid`` stuck at 1 in the enable of ``u_turns_gate``. The turn registers then also load in an idle cycle in which their inputs are unchanged, so the fit unit receives the same values. The effect is a clock on 16 flops while stopped, which is power only.

A bench assertion on the internal sums was considered and not written: the bench must not reach inside the design, and the mutant and gate-level runs build it against flattened netlists in which the internal names are gone. Neither mutant can be caught at the ports under the specification, so both stay listed as survivors.
