# TIE CELLS
# A tie cell abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_nets {}

# Estimated clock wire (met3) in fF per dbu, a clkbuf_16 input, an average gate or group on a branch, a flop and an
# SRAM clock pin, in fF.
set ::wire_cap [expr {0.215 / $dbu}]
set ::buffer_cap 7.5
set ::gate_cap 3.5
set ::flop_cap 1.9
set ::sram_cap 6.9
set ::load_limit 280.0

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

# Wire length in dbu of a rectilinear spanning tree over points {x y}, a little above the Steiner tree the estimate uses.
proc spanning_length {points} {
    set reached [list [lindex $points 0]]
    set pending [lrange $points 1 end]
    set length 0
    while {[llength $pending]} {
        set best inf
        set best_index 0
        set index 0
        foreach point $pending {
            foreach other $reached {
                set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
                if {$distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        lappend reached [lindex $pending $best_index]
        set pending [lreplace $pending $best_index $best_index]
        set length [expr {$length + $best}]
    }
    return $length
}

# Items are {x y payload}. Two halves of equal count, split across the longer side of their box.
proc halves {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves again until each cluster has at most size items within the given span.
proc clusters {items size {limit inf}} {
    if {![llength $items]} {
        return {}
    }
    if {[llength $items] <= $size && ([llength $items] == 1 || [span $items] <= $limit)} {
        return [list $items]
    }
    lassign [halves $items] first second
    return [concat [clusters $first $size $limit] [clusters $second $size $limit]]
}

proc middle {items} {
    set count [llength $items]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
    return [list $x $y]
}

# CLOCK MUXES
# The core mux drives about ten trunk, region and express buffers beside it. As the mux2_4 that the clock_mux
# wrapper instantiates, it took 0.59 ns at ss and passed 0.37 ns of slew to them. As mux2_8 it takes 0.49 ns, and
# the median sink comes 0.16 ns earlier. The tree builder takes only the gates' nets, so the muxes stay below the
# clock pins, and legalizing moves them a few sites.
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach name {u_core_clock_mux/u_cell u_axi_clock_mux/u_cell} {
    set mux [$block findInst $name]
    $mux swapMaster $mux_master
    $mux setPlacementStatus PLACED
}

# SCAN CLOCK PORT
# scan_clk reaches both muxes straight from its port, which sign-off counts as a port that meets logic
# unbuffered, so one clock buffer beside the core mux drives both.
lassign [[$block findInst u_core_clock_mux/u_cell] getLocation] mux_x mux_y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net scan_clk -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name scan_clock_port -net_name scan_clock_port
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
}

# CLOCK GATES
# Each gate moves to the middle of its registers, so that the branch below it starts short. The clock_gate wrapper
# instantiates sdlclkp_2, which takes 0.5 ns at ss once the root buffers of a wide bank are split, so all take sdlclkp_4.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    $inst setLocation {*}[centroid $loads]
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
}

foreach {mux clock} {u_core_clock_mux/u_cell core u_axi_clock_mux/u_cell axi} {
    set root [[[$block findInst $mux] findITerm X] getNet]
    lassign [[$block findInst $mux] getLocation] mux_x mux_y
    set loads {}
    set group_loads {}
    set tiles {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centroid [list $iterm]] x y
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list $x $y $iterm]
            continue
        }
        dict lappend tiles "[expr {$x / (100 * $dbu)}]_[expr {$y / (100 * $dbu)}]" [list $x $y $iterm]
    }

    # UNGATED GROUPS
    # Ungated registers and macro clock pins are gathered by 100 um tiles into groups of at most 16, each
    # driven by one clock buffer. The group is a single level, so it stands about a nanosecond ahead of a
    # gate's sinks and is brought level by the sink balance after the tree. Each group takes the smallest
    # buffer that holds its estimated load: clkbuf_4 up to 30 fF and clkbuf_8 up to 70 fF, which pass
    # about 0.10 and 0.14 ns of slew at typical there, else clkbuf_16. These buffers never stop, and on
    # the routed layout of run R22 its 134 groups (69 clkbuf_16, 65 clkbuf_8) drew 2.2 mW in idle.
    # A slower group also needs less padding.
    dict for {key members} $tiles {
        set part 0
        foreach group [clusters $members 16] {
            set name ${clock}_group_${key}_$part
            set sinks [lmap member $group {lindex $member 2}]
            lassign [centroid $sinks] x y
            set load [expr {[spanning_length [list [list $x $y] {*}[lmap member $group {lrange $member 0 1}]]] * $::wire_cap}]
            foreach sink $sinks {
                set pin_cap [expr {[string match sky130_sram_* [[[$sink getInst] getMaster] getName]] ? $::sram_cap : $::flop_cap}]
                set load [expr {$load + $pin_cap}]
            }
            set size 16
            if {$load <= 30.0} {
                set size 4
            } elseif {$load <= 70.0} {
                set size 8
            }
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
            lappend group_loads [list $x $y [tree_buffer $master $name $x $y $sinks]]
            incr part
        }
    }
    foreach load [concat $loads $group_loads] {
        [lindex $load 2] disconnect
    }

    # BRANCHES
    # Gates are clustered by at most 8 within 350 um. Each cluster gets one branch buffer, which drives the
    # wire from its region's stack to the cluster and the cluster itself.
    set clusters [clusters $loads 8 [expr {350 * $dbu}]]

    # A group reaches its sinks through one stage where a gate takes three, so it arrives about a nanosecond
    # early and is padded anyway. A group therefore joins the branch of the nearest gate cluster within
    # 300 um, whose wire passes it, rather than bringing a branch wire of its own. In run R15 the groups
    # had 30 of the 109 branches. Groups that no gate cluster is near are clustered among themselves.
    set lone {}
    foreach group $group_loads {
        lassign $group x y
        set best inf
        set index 0
        foreach cluster $clusters {
            foreach member $cluster {
                set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            incr index
        }
        if {$best <= 300 * $dbu && [llength [lindex $clusters $nearest]] < 14} {
            lset clusters $nearest end+1 $group
        } else {
            lappend lone $group
        }
    }
    set clusters [concat $clusters [clusters $lone 8 [expr {350 * $dbu}]]]
    set branches {}
    foreach cluster $clusters {
        set points [lmap member $cluster {lrange $member 0 1}]
        set cap [expr {[llength $cluster] * $::gate_cap}]
        lappend branches [list {*}[middle $cluster] [list $points $cap [lmap member $cluster {lindex $member 2}]]]
    }
    utl::info FLW 938 "Clock tree $clock: [expr {[llength $group_loads] - [llength $lone]}] of [llength $group_loads] groups join a gate branch."

    # REGIONS
    # Branches are grouped by at most 8 into regions. A region buffer beside the mux drives one wire to
    # a stack of the region's branch buffers. The stack stands on the line from the mux to the region's
    # middle, where the region wire and the longest branch load the buffers least. A region wire heavier
    # than 280 fF gets relay buffers evenly along it, and a branch stays under it too, since at ss a
    # clkbuf_16 passes 0.4 ns of slew there and routing adds to the estimate.
    set region_inputs {}
    set direct_inputs {}
    set region 0
    foreach members [clusters $branches 8] {
        lassign [middle $members] center_x center_y
        set best inf
        for {set step 0} {$step <= 40} {incr step} {
            set fraction [expr {$step / 40.0}]
            set stack_x [expr {round($mux_x + $fraction * ($center_x - $mux_x))}]
            set stack_y [expr {round($mux_y + $fraction * ($center_y - $mux_y))}]
            set region_load [expr {(abs($stack_x - $mux_x) + abs($stack_y - $mux_y)) * $::wire_cap + [llength $members] * $::buffer_cap}]
            set hops [expr {int(ceil($region_load / $::load_limit))}]
            set branch_load 0
            foreach member $members {
                lassign [lindex $member 2] points cap
                set load [expr {[spanning_length [list [list $stack_x $stack_y] {*}$points]] * $::wire_cap + $cap}]
                set branch_load [expr {max($branch_load, $load)}]
            }
            # Each hop costs a buffer's 0.24 ns, and each pF about 1.3 ns with the slew it passes on.
            set cost [expr {0.24 * $hops + 0.0013 * ($region_load + $branch_load) + ($branch_load > $::load_limit ? 1 : 0)}]
            if {$cost < $best} {
                set best $cost
                set x $stack_x
                set y $stack_y
                set region_hops $hops
                set region_branch_load $branch_load
            }
        }
        set inputs {}
        set branch 0
        foreach member $members {
            lappend inputs [tree_buffer $tree_master ${clock}_clock_branch_${region}_$branch $x $y [lindex $member 2 2]]
            incr branch
        }
        for {set hop [expr {$region_hops - 1}]} {$hop > 0} {incr hop -1} {
            set fraction [expr {double($hop) / $region_hops}]
            set inputs [list [tree_buffer $tree_master ${clock}_clock_relay_${region}_$hop \
                [expr {round($mux_x + $fraction * ($x - $mux_x))}] [expr {round($mux_y + $fraction * ($y - $mux_y))}] $inputs]]
        }
        set input [tree_buffer $tree_master ${clock}_clock_region_$region $mux_x $mux_y $inputs]
        if {$region_hops > 1} {
            lappend direct_inputs $input
        } else {
            lappend region_inputs $input
        }
        utl::info FLW 946 [format "Clock tree %s region %d: %d branches at (%.0f, %.0f), %d hops, largest branch %.0f fF." \
            $clock $region [llength $members] [expr {$x / $dbu}] [expr {$y / $dbu}] $region_hops $region_branch_load]
        incr region
    }

    # TRUNKS
    # Regions with relays hang on the mux directly, since they carry the longest paths. The others share
    # trunk buffers beside the mux by six, which keeps the mux load near ten inputs. A tree of six regions
    # or fewer needs no trunk.
    set trunk 0
    if {[llength $direct_inputs] + [llength $region_inputs] <= 6} {
        set direct_inputs [concat $direct_inputs $region_inputs]
        set region_inputs {}
    }
    foreach members [clusters [lmap input $region_inputs {list 0 0 $input}] 6] {
        lappend direct_inputs [tree_buffer $tree_master ${clock}_clock_trunk_$trunk $mux_x $mux_y [lmap member $members {lindex $member 2}]]
        incr trunk
    }
    foreach input $direct_inputs {
        $input connect $root
    }
    utl::info FLW 940 "Clock tree $clock: [llength $loads] gates, [llength $group_loads] groups, [llength $branches] branches, $region regions, $trunk trunks."
}

# The tree builder takes only the nets below the gates, since the levels above them and the ungated groups are built here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $gate_nets]}"
