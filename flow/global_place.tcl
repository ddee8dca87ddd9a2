# SCAN
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
