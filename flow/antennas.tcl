# ANTENNAS
# The SRAM pins carry a gate area only in the run-time LEF, and the margin covers the router's later detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# DESIGN REPAIR WITH THE DIODES
# The diodes load the nets that they protect, and on long nets out of single-strength drivers they took
# 85 pins past the 1.5 ns slew limit and 5 past their capacitance limit at ss (run R15), after the last
# repair at the tree stage. Slew and capacitance are therefore repaired again here, with the diodes in
# place, and the changed nets are routed again. The global-route estimate stops with EST-0104 after
# antenna repair, so wires are estimated from placement, with signal capacitance 1.19 times the
# platform's as at the tree stage (run R11), and the margin covers the detours of the routes.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set found [regexp -line {^set_layer_rc -layer met1 -capacitance (\S+) -resistance (\S+)} [read $platform_rc] -> met1_cap met1_res]
close $platform_rc
if {!$found} {
    utl::error FLW 952 "No met1 values in $::env(PLATFORM_DIR)/setRC.tcl."
}
set_wire_rc -signal -capacitance [expr {$met1_cap * 1.19}] -resistance $met1_res
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
source $::env(PLATFORM_DIR)/setRC.tcl

# New nets from the repair get their diodes here, and the final check covers every net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
global_connect
