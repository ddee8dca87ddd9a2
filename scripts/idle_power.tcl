# DESIGN
read_liberty $::env(POWER_CELL_LIB)
foreach lib $::env(POWER_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design chitina_dcs

read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

report_activity_annotation

# POWER
report_power -digits 6
foreach cell [get_cells -hierarchical *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        set power [sta::instance_power $cell [sta::cmd_scene]]
        puts "POWER macro [lindex $power 3] [get_full_name $cell]"
    }
}
