# TIE CELLS
# A tie cell abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set group_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set leaf_nets {}

proc centroid {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    return [list [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]]
}

# One clock buffer at x y that drives the given input pins.
proc tree_buffer {master name x y loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Four groups of equal size, split by x and then by y within each half.
proc quarters {iterms} {
    set by_x [lsort -integer -command {apply {{a b} {
        expr {[lindex [centroid [list $a]] 0] - [lindex [centroid [list $b]] 0]}
    }}} $iterms]
    set half [expr {[llength $by_x] / 2}]
    set groups {}
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
        set by_y [lsort -integer -command {apply {{a b} {
            expr {[lindex [centroid [list $a]] 1] - [lindex [centroid [list $b]] 1]}
        }}} $side]
        set quarter [expr {[llength $by_y] / 2}]
        lappend groups [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
    }
    return [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
}

# The distribution below one point, as the input pins of the buffers that sit there. Up to four times
# leaf_loads sinks get one leaf buffer in the middle of each quarter. Larger sets get four buffers at
# their own middle, each driving the wire to the distribution of one quarter.
proc distribute {master name iterms leaf_loads} {
    set inputs {}
    set index 0
    foreach group [quarters $iterms] {
        if {[llength $iterms] <= 4 * $leaf_loads} {
            lappend inputs [tree_buffer $master ${name}_$index {*}[centroid $group] $group]
        } else {
            set below [distribute $master ${name}_$index $group $leaf_loads]
            lappend inputs [tree_buffer $master ${name}_$index {*}[centroid $iterms] $below]
        }
        incr index
    }
    return $inputs
}

# CLOCK MUXES
# The tree builder moves each root driver to the middle of its sinks, which leaves the clock port
# with a millimetre of unbuffered wire. The muxes are held where placement put them, below the clock pins.
foreach name {u_core_clock_mux/u_cell u_axi_clock_mux/u_cell} {
    [$block findInst $name] setPlacementStatus FIRM
}

# CLOCK GATES
# Each gate moves to the middle of its registers, so that the branch below it starts short.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    $inst setLocation {*}[centroid $loads]
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}

foreach {mux clock} {u_core_clock_mux/u_cell core u_axi_clock_mux/u_cell axi} {
    set root [[[$block findInst $mux] findITerm X] getNet]
    set gates {}
    set tiles {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
            continue
        }
        lassign [centroid [list $iterm]] x y
        dict lappend tiles "[expr {$x / (150 * $dbu)}]_[expr {$y / (150 * $dbu)}]" $iterm
    }

    # UNGATED GROUPS
    # Ungated registers and macro clock pins are gathered by 150 um tiles into groups of at most 32,
    # each behind a clkbuf_2 that stands level with a clock gate, so every sink sees the same stages.
    dict for {key iterms} $tiles {
        for {set first 0} {$first < [llength $iterms]} {incr first 32} {
            set group [lrange $iterms $first [expr {$first + 31}]]
            set name ${clock}_group_${key}_[expr {$first / 32}]
            lappend gates [tree_buffer $group_master $name {*}[centroid $group] $group]
            lappend leaf_nets ${name}_clk
        }
    }

    # DISTRIBUTION
    # Four-way levels of clkbuf_16 from a trunk buffer beside the mux down to leaf buffers that
    # drive at most eight gates or groups each.
    foreach iterm $gates {
        $iterm disconnect
    }
    set top [distribute $tree_master ${clock}_clock_tree $gates 8]
    lassign [[$block findInst $mux] getLocation] x y
    [tree_buffer $tree_master ${clock}_clock_trunk $x $y $top] connect $root
    utl::info FLW 940 "Clock tree $clock: [llength $gates] gates and groups below the distribution."
}

# The tree builder takes only the nets below the gates and groups, since the levels above them are built here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $leaf_nets]}"
