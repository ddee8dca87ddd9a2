Runs
====

Each row is one run of the flow on the full design. Slack is setup at ss_100C_1v60 from the flow's own report at the stage reached, with estimated parasitics and ideal clocks. Area is standard-cell area without taps.

==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================
run  commit     stage         WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC       area (mm2)   note
==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================
R01  883423c    synthesis     -2.72     -192.8     not run    not run  not run   0.737        ABC area script, 128,143 cells
R01  883423c    synthesis     -3.62     -375.4     not run    not run  not run   0.678        ABC speed script, 77,027 cells
R02  883423c    placement     -3.59     -420.8     not run    not run  not run   0.845        width 14, after repair_design, before repair_timing
R03  18a8256    placement     -0.79     -15.26     not run    not run  not run   0.901        width 13, re-pipelined RTL, 2,755 x 1,837 um core, 46.1%
R04  18a8256    placement     -0.15     -0.76      not run    not run  not run   0.901        R03's database with setup repair before legalization
R04  18a8256    global route  -0.063    not read   repaired   45       not run   0.945        stock tree, 492 hold buffers; GRT-0116 in the fit
R05  f16bfe4    placement     -0.06     -0.11      not run    not run  not run   0.932        density 0.40, scan chains, scan controls buffered
R06  41c027c    global route  -0.246    -0.246     repaired   0        not run   0.997        frozen RTL, stock tree (5.94 ns insertion, 2.18 ns skew), 856 hold buffers
R06  41c027c    detail route  not read  not read   not read   0        0         0.997        zero router violations after 16 passes and two antenna rounds (91 diodes)
R07  41c027c    clock tree    -0.016    -0.016     repaired   not run  not run   not read     own distribution on R06's placement (4.26 ns, 0.64 ns), 937 hold buffers
==== ========== ============= ========= ========== ========== ======== ========= ============ ==================================================

Records of the runs that decided something: ``r01_synthesis_script.rst``, ``r02_first_placement.rst``, ``r03_placement_after_repipelining.rst``, ``r04_setup_repair_and_first_route.rst``, ``r05_placement_with_scan_chains.rst``, ``r06_first_routed_run.rst``, ``r07_own_clock_distribution.rst``.

Rows at the tree or global route give setup after the tree and its repair. R04's global-route row gives the overflow of the first 30 rip-up iterations.
