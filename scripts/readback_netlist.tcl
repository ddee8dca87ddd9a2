# Cells and macros are read as black boxes from their Liberty, so any instance of a module that is
# neither in the netlist nor in a library stops elaboration.
foreach lib $::env(HANDOFF_LIBS) {
    yosys read_liberty -lib $lib
}
yosys read_verilog $::env(HANDOFF_DIR)/chitina_dcs.v
yosys hierarchy -check -top chitina_dcs

# MACROS
yosys select -assert-count 7 t:sky130_sram_*
yosys stat -top chitina_dcs
