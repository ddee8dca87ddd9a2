# TIE CELLS
# A tie cell abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK MUXES
# The tree builder moves each root driver to the middle of its sinks, which leaves the clock port
# with a millimetre of unbuffered wire. The muxes are held where placement put them, below the clock pins.
set block [ord::get_db_block]
foreach name {u_core_clock_mux/u_cell u_axi_clock_mux/u_cell} {
    [$block findInst $name] setPlacementStatus FIRM
}
