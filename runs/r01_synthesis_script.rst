R01: synthesis mapping script
=============================

The first synthesis of the full RTL at FFT_WIDTH 14 used ORFS with ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. It gave 128,143 cells, over the 114,000 that the size check allows (1.5 times the specification's 76,000) and more than three times the planned 38,000.

The cell list showed the cause. ABC's area script (``strash; dch; map -B 0.9``) had broken every adder into two-input NAND gates::

    54327 sky130_fd_sc_hd__nand2
    16778 sky130_fd_sc_hd__nand3
    16616 sky130_fd_sc_hd__inv
     9628 sky130_fd_sc_hd__dfxtp

We synthesized the same RTL with ``ABC_AREA = 0``, which runs the ``&if``/``&nf`` script with the 12,000 ps target, and kept everything else.

================================ ============= ============== =====================================
script                           cells         area (mm2)     worst setup at ss, ideal clocks, no wires
================================ ============= ============== =====================================
area (``ABC_AREA = 1``)          128,143       0.737          -2.72 ns (u_fit/u_adder, one gate driving 78 loads)
speed (``ABC_AREA = 0``)         77,027        0.678          -3.62 ns (u_fft/u_rotate*, 87 endpoints)
================================ ============= ============== =====================================

Areas count standard cells only (the total minus 1.429 mm2 of macros). The speed script maps full adders to ``maj3`` and ``xnor2`` cells and cuts both cells and area, so the flow now uses it. The remaining setup misses before placement are single weak drivers that repair_design resizes, and they are judged after placement in the next run.
