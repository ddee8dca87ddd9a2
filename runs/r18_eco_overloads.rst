ECO stage: buffering the overloaded nets (R16 trials, R18)
=========================================================

The ECO stage of commit c13aa04 mended every electrical miss of R15 (``r17_eco_routing.rst``). On R16's routed database it did not. We ran it three times on a copy of R16 while R18, a repeat of R16, was routing, and the fourth version went into R18.

Cause
-----

R16 enters the stage with 81 slew pins and 7 capacitance pins over at ss (the stage's own count on its extraction equals sign-off's). They sit on about 20 nets: most bits of the 128-word delay line's read bus (``u_fft/delay128_read[17..26]``, flop outputs with 0.19 pF limits driving across to the second FFT stage), two nets inside a twiddle multiplier, a rotation output, two fit nets, and one SRAM read output (``u_fft/u_twiddle/u_macro/dout1[1]``). Each is loaded by its routed wire and the antenna diodes on it.

The resizer judges a net's buffering by its own wire estimate, which knows neither the diodes nor the detours of the routed wire. On these nets it only upsized drivers, 8 of them, and added no buffer. Every net that it changed is then timed on placement estimates, which hide the overload until the next extraction::

    Routed: 81 slew and 7 capacitance violations
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0039] Resized 8 instances.
    Round 1 after repair_design (estimated): 6 slew and 1 capacitance violations
    ...
    Round 1 extracted: 10 slew and 2 capacitance violations

Fix
---

Before ``repair_design``, each net that is over its capacitance limit, or within 10% of the slew limit, on the extracted parasitics gets a ``buf_8`` beside its driver. The buffer takes over every load, the diodes included (``flow/eco.tcl``, section OVERLOADED NETS, commit 803056b). Clock nets are left to the tree. The margin covers the coupling that rerouted neighbours add.

Trials on R16 and R18
---------------------

All four started from the same routed database. A count includes ``u_fft/u_delay128/u_macro/clk1`` (0.37 ns against the 0.35 ns of the SRAM's own view at ss). Sign-off holds that pin to 1.5 ns, and ``scripts/macro_pin_slew.tcl`` holds it to 0.5 ns.

========================================== ========== ========= ================ ==============================
ECO version                                buffers    resized   after routing    note
========================================== ========== ========= ================ ==============================
repair_design only (a2b36b6), R16 copy     0          8         10 slew, 2 cap   resized drivers stay over
violators buffered after repair_design     3          8         4 slew, 1 cap    second round: EST-0104
violators buffered before repair_design    11         3         17 slew, 1 cap   next bus bits 0.02 ns over
within 10% buffered first (803056b), R18   17         0         1 slew, 0 cap    only the SRAM clock pin
========================================== ========== ========= ================ ==============================

- The second version ran a second round for what was left after routing. It stopped on the round's first repair with ``[ERROR EST-0104] inconsistent parasitics state``, so one round is now the default (``ECO_ROUNDS`` in ``flow/eco.mk``), and the cause was not traced.
- The third version mended every net it buffered, but the bits of the delay-line bus next to them (``delay128_read[23]``, ``[24]`` and a stage-2 input with its diodes) came out 0.02 to 0.03 ns over after routing. Those nets were within 2% of the limit before, so the fourth version takes a 10% margin. On R16 that margin takes the count from 81 to 147 pins at the flow's extraction.
- In R18 the stage buffered 17 nets, the resizer found nothing more to do, detailed routing ended with 0 violations, antenna checking added 5 diodes on 3 nets, and the second routing also ended with 0. Setup (+0.449 ns at ss) and hold (+0.074 ns at ff) are unchanged on the stage's extraction. The stage took 20 minutes at 8 threads: extraction 2, routing 9, antenna routing 7, extraction 1.5.

Left open
---------

- The delay line's read bus is the main source: each read register drives about 0.2 pF of wire and diodes to the second FFT stage. Where those registers and their loads are placed, and whether a placement guide would shorten the bus, was not examined.
- The antenna margin of global routing stays a flat 30%, and was not derived.
