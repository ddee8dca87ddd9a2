set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENT
# met1 carries the rails and most pin access, so the upper layers take more of the load.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CLOCK NET RULES
# Incremental routing in antenna repair stopped with a heap underflow (GRT-0183) on a clock net
# that carried the tree's non-default rule, so clock nets route with the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
