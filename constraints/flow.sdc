source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN CONTROLS
# The flow leaves scan_en free, so that the chains' shift paths get hold repair beside the functional paths.
unset_case_analysis [get_ports scan_en]
# The flow leaves scan_mode free, so that its net to the clock and reset muxes is buffered for slew.
unset_case_analysis [get_ports scan_mode]
# Both controls are static in each mode, so they carry no timing of their own.
set_false_path -from [get_ports {scan_en scan_mode}]
