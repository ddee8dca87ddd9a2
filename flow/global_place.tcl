# SCAN
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
