# ANTENNAS
# The SRAM pins carry a gate area only in the run-time LEF, and the margin covers the router's later detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
global_connect
