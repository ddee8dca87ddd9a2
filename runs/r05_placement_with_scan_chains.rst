R05: placement with scan chains at a lower density
==================================================

R05 ran the committed flow from synthesis through placement on the RTL of commit f16bfe4 (the same RTL as R03 and R04), with the fixes that R04 called for and the scan chains stitched after global placement:

- ``PLACE_DENSITY`` 0.40 in place of 0.50.
- The flow SDC (``constraints/flow.sdc``) frees scan_en and scan_mode, so both nets are buffered.
- Setup repair in the detailed-placement hook, now with the platform's list of unused cells. The first attempt at this placement failed our placement check on four ``probec_p_8`` cells, which the repair had taken as buffers because this stage does not set the list, and whose supply pins lie on met5::

      [WARNING PSM-0039] Unconnected instance u_fit/u_divide_spacing/_1915_/VPWR at location (1632.542um, 1069.265um).
      FAIL: check_power_grid -net VDD: PSM-0069

- Eight chains stitched by location (``flow/scan_stitch.tcl``)::

      [INFO FLW-0979] Scan chains: flops 1440, 1440, 1440, 1440, 1440, 1440, 1441, 230 in chains 0 to 7, 281 lockup latches, 8 synchronizer flops left off.

The placement check, the floorplan check, the chain check and ``signoff run --early`` pass on the placed database. Setup at ss from our own timing session (estimated parasitics, ideal clocks, func SDC) was WNS -0.06 ns and TNS -0.11 ns, at two endpoints of ``u_fft/u_twiddle6/out_re``. Cell area in 40 um bins now reaches 0.59 at most, where R04 reached 0.88, and ten bins exceed 0.6 where 258 did.

============================== ============ ============
figure                         R04          R05
============================== ============ ============
WNS at placement (ns)          -0.15        -0.06
TNS at placement (ns)          -0.76        -0.11
40 um bins above 0.6           258          10
most filled 40 um bin          0.88         0.59
scan chains                    none         8, 281 lockup latches
design area (cells and macros) 2.330 mm2    2.361 mm2
============================== ============ ============

Our session still shows a slew of 1.45 ns against the 0.5 ns limit on one net in ``u_fft/u_stage1``, which repair after the clock tree must take. Placement took 21 minutes at four threads (global placement 6, repair_design 11, setup repair and legalization 4).
