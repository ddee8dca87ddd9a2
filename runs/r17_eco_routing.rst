R17: the ECO stage routes
=========================

`make eco` had never given a routed database: after its edits the router's first pass found 376,000 to 673,000 violations however few nets changed (R10, R12). R17 diagnosed it on a copy of R15's build folder at four threads and ran the mended stage with its own sign-off configuration.

Diagnosis
---------

A plain ``detailed_route`` on R15's unchanged ``5_route.odb``, read the way the stage reads it, found no violations on its first pass, with the wire length and the 643,820 vias of R15. Wires read back from the database are clean. The stage as committed reproduced the failure with only 55 nets changed::

    [INFO DRT-0199]   Number of violations = 646114.
    Viol/Layer        met1   met2   met3   met4
    Metal Spacing     2451 129015  14035    204
    Min Area         55040      0   4459     81
    Short            61051 303669  58699  16740

Extraction alone, followed by a route, stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on hundreds of nets. ``extract_parasitics`` rewrites each net's wire into ordered paths through several vias, and the router's reader then takes every segment after a path's first via on the layer that via reached. In the router's report, ``Short net:VSS net:scan_en_tile_1_8_0 ... on Layer met1`` at x = 27.83 um is a stretch that the database holds on met2. Fill cells, power wiring, macro obstructions, guides and the routing settings are not involved. The two earlier workarounds (removing wires with extended points, clearing guides) treated the same cause and forced 1,159 nets to be routed again.

A second fault showed once routing worked: incremental global routing reroutes a net only if its pins move after ``-start_incremental``, so four new buffer nets into SRAM pins had no guides and stayed unrouted (``ODB-0232``).

Fix
---

- The stage writes a scratch copy of the database, and a second OpenROAD process extracts both corners into SPEF, which the ECO session reads. Its own wires stay as the router wrote them (commit c13aa04).
- Incremental global routing starts before the repair, so every new or moved net gets guides, and setup repair skips buffer removal (commit 40b2612).
- ``signoff/chitina_dcs_eco.toml`` signs off the eco variant with the same limits and a [frozen] table against the base variant's final database: ports, logic, clock tree, pins, pin order and outline, with met5 and via4 held (commit 60d4c40).

Result on R15
-------------

=============================== ============================== ==============================
figure                          R15 base                       R15 with the ECO
=============================== ============================== ==============================
router passes                   n/a                            495, 80, 52, 8, 8, 0
changes                         n/a                            6 buf_1 added, 11 cells resized, 2 tie cells moved, 55 nets rerouted
electrical (sign-off)           OPEN, 85 slew and 5 cap pins   PASS, 19 of 19
setup at ss, sign-off           +0.460 ns                      +0.458 ns
hold, sign-off                  +0.0438 ns                     +0.0438 ns
=============================== ============================== ==============================

`make eco` took 29 minutes (detailed route 1,052 s, of which pin access about 7.5 minutes; two extractions 264 s). The eco sign-off run took 54 minutes::

    PASS  frozen       8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for chitina_dcs_eco: run once with --record, and commit it
    SIGNOFF FAIL chitina_dcs_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check that the run judged passes, DRC and LVS among them. The verdict fails only because the eco configuration had never been run with ``--record``. The idle power of R15 is 16.7%, so R15 with the ECO is not a sign-off candidate. The ECO has not yet run on R16, whose idle power, hold buffers and insertion delay meet their targets. One SRAM input (``u_fft/u_delay256/u_macro/din0[8]``) reads 0.36 ns against the flow view's 0.35 ns limit, inside the 0.5 ns target.
