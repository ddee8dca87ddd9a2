# Cells added by repair have no supply connections yet.
global_connect

# A tie cell abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SETUP REPAIR
# Long wires between units are rebuffered and their drivers sized before legalization, with ideal clocks.
# The probe cells carry pins on every layer, and this stage does not set the platform's list.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
global_connect
