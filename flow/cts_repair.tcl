set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the ordinary flops of one clock, in ns, macros and scheduled sinks left out.
proc ordinary_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match sky130_sram_* [[[$pin instance] cell] name]] || [dict exists $::scheduled_pins [get_full_name $pin]]} {
            continue
        }
        if {[get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# SKEW SCHEDULE
source $::env(PROJECT_DIR)/constraints/skew_schedule.tcl
if {[llength $skew_schedule]} {
    utl::error FLW 943 "The skew schedule lists offsets, and this hook applies none yet."
}
set ::scheduled_pins {}

# TREE BALANCE
# axi_clk has a small tree, so clock buffers go in at its root until its mean matches core_clk's
# within about half a buffer delay. The first buffer can make the tree faster, since it drives the
# root wire in place of the mux. Paths between the two are timed at 12 ns as synchronous clocks.
set axi_mux [$block findInst u_axi_clock_mux/u_cell]
set balance_buffers 0
set lag [expr {[ordinary_mean core_clk] - [ordinary_mean axi_clk]}]
set step 0.0
while {$lag > 0.15} {
    if {$balance_buffers >= 24} {
        utl::error FLW 942 [format "Tree balance: axi_clk still %.3f ns ahead of core_clk after %d buffers." $lag $balance_buffers]
    }
    set count [expr {$step > 0.05 ? max(1, int($lag / $step)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
        set axi_root [[$axi_mux findITerm X] getNet]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$axi_root getName] -buffer_name axi_balance \
            -net_name axi_balance_clk
    }
    incr balance_buffers $count
    estimate_parasitics -placement
    set settled [expr {[ordinary_mean core_clk] - [ordinary_mean axi_clk]}]
    set step [expr {($lag - $settled) / $count}]
    set lag $settled
}
utl::info FLW 941 [format "Tree balance: %d buffers on axi_clk, core_clk mean %.3f ns, axi_clk mean %.3f ns." \
    $balance_buffers [ordinary_mean core_clk] [ordinary_mean axi_clk]]

# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean clock arrival once the tree exists, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
