# One corner per session, so that each timing model holds only its own corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out
switch $corner {
    slow    { set libs $::env(SLOW_LIB_FILES); set rules max; set name ss_100C_1v60 }
    fast    { set libs $::env(FAST_LIB_FILES); set rules min; set name ff_n40C_1v95 }
    typical { set libs $::env(TYPICAL_LIB_FILES); set rules nom; set name tt_025C_1v80 }
    default { utl::error FLW 950 "Unknown hand-off corner $corner." }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [string map [list .max. .$rules.] $::env(RCX_RULES)]
write_spef $out/chitina_dcs_$name.spef
read_spef $out/chitina_dcs_$name.spef

# TIMING MODEL
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
# The timing model counts a port's driving cell into every arc that starts at the port, clock ports included, and
# the top adds its own drivers again. The model is therefore written with set_driving_cell left out of the SDC.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name chitina_dcs_$name $out/chitina_dcs_$name.lib

# ABSTRACT, NETLIST AND LAYOUT
# The SDC of each mode is written by a session of its own.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/chitina_dcs.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/chitina_dcs.v
    file copy -force $::env(RESULTS_DIR)/6_final.gds $out/chitina_dcs.gds
}
