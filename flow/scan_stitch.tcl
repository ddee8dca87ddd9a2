set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set clock_roots {u_core_clock_mux/u_cell core_clk u_axi_clock_mux/u_cell axi_clk}
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
if {$lockup_master eq "NULL"} {
    utl::error FLW 981 "The library has no sky130_fd_sc_hd__dlxtn_1 for lockup latches."
}

proc scan_is_buffer {master} {
    return [regexp {__(clk)?(buf|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf4s[0-9]+|clkdlybuf4s[0-9]+)_[0-9]+$} $master]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns the root mux and the nearest clock gate (or the root itself) behind a clock pin, or an
# empty list if the clock passes anything else.
proc scan_clock_trace {iterm roots} {
    set source {}
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $roots [$inst getName]]} {
            if {$source eq ""} {
                set source [$inst getName]
            }
            return [list [$inst getName] $source $inverted]
        } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
            if {$source eq ""} {
                set source [$inst getName]
            }
            set iterm [$inst findITerm CLK]
        } elseif {[scan_is_buffer $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(clk)?inv(lp)?_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_q"]
    }
    return [$iterm getNet]
}

# Orders flops by greedy nearest neighbour from a starting point, and returns the order and its end point.
proc scan_walk {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign $flop -> x y
    }
    return [list $order $x $y]
}

# SYNCHRONIZERS
# A first stage takes a reset port on D, and a second stage takes a first stage's Q on D, both
# possibly through buffers.
proc scan_buffered_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_buffer [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set synchronizers {}
foreach port [$block getBTerms] {
    if {![string match *rst_n [$port getName]] || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [scan_buffered_loads [$port getNet]] {
        if {[[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set first [$iterm getInst]
        lappend synchronizers $first
        foreach load [scan_buffered_loads [[$first findITerm Q] getNet]] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend synchronizers [$load getInst]
            }
        }
    }
}

# SCAN FLOPS AND CLOCK DOMAINS
set tile [expr {200 * $dbu}]
set traced [dict create]
set flops [dict create core_clk {} axi_clk {}]
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} [$master getName]]} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
        if {$inst ni $synchronizers} {
            utl::error FLW 970 "[$inst getName] ([$master getName]) is neither a scan flop nor a reset synchronizer stage."
        }
        incr plain
        continue
    }
    if {$inst in $synchronizers} {
        utl::error FLW 971 "Reset synchronizer stage [$inst getName] is a scan flop."
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || ![dict exists $traced [$net getName]]} {
        set trace [scan_clock_trace $clock $clock_roots]
        if {$trace eq ""} {
            utl::error FLW 972 "The clock of [$inst getName] can't be traced to a root clock mux."
        }
        dict set traced [$net getName] $trace
    }
    lassign [dict get $traced [$net getName]] root source inverted
    if {$inverted} {
        utl::error FLW 973 "[$inst getName] is clocked by an inverted [dict get $clock_roots $root]."
    }

    # Each clock gate's flops form one group. Flops straight on a root net form a group for each 200 um tile.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group $source
    if {$source eq $root} {
        set group "$root [expr {$x / $tile}] [expr {$y / $tile}]"
    }
    dict lappend flops [dict get $clock_roots $root] [list $inst $x $y $source $group]
}

proc scan_groups {flops} {
    set members [dict create]
    foreach flop $flops {
        dict lappend members [lindex $flop 4] $flop
    }
    set groups {}
    dict for {key group} $members {
        set x_sum 0.0
        set y_sum 0.0
        foreach flop $group {
            set x_sum [expr {$x_sum + [lindex $flop 1]}]
            set y_sum [expr {$y_sum + [lindex $flop 2]}]
        }
        lappend groups [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}] $group]
    }
    return $groups
}

# CHAIN ORDER
# The groups are cut into strips of equal flop count by x, and a group that straddles a cut is split.
# Each strip's chain starts at its south-west corner and takes the group nearest its last flop next.
proc scan_order {groups chains} {
    set sequence {}
    foreach group [lsort -real -index 0 $groups] {
        lappend sequence {*}[lsort -integer -index 1 [lindex $group 2]]
    }
    set order {}
    set count [llength $sequence]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set pending [lmap group [scan_groups $strip] {lindex $group 2}]
        set x [lindex $strip 0 1]
        set y 0
        set chain_order {}
        while {[llength $pending]} {
            set best 0
            set best_distance inf
            set index 0
            foreach group $pending {
                foreach flop $group {
                    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                incr index
            }
            lassign [scan_walk [lindex $pending $best] $x $y] walk x y
            lappend chain_order {*}$walk
            set pending [lreplace $pending $best $best]
        }
        lappend order $chain_order
    }
    return $order
}

set chains [scan_order [scan_groups [dict get $flops core_clk]] $core_chains]
lappend chains {*}[scan_order [scan_groups [dict get $flops axi_clk]] 1]
set chain_roots [lrepeat $core_chains core_clk]
lappend chain_roots axi_clk

# SCAN OUTPUTS
# Synthesis ties each scan_out low, behind a port buffer or not. The chain's last output replaces
# the tie, and a tie left driving nothing is removed.
proc scan_tie_output {block port net} {
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        $port connect $net
        return
    }
    set load $port
    set current $port_net
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [scan_driver $current]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__conb_[0-9]+$} $master]} {
            break
        }
        if {![regexp {__(clk)?buf_[0-9]+$} $master]} {
            utl::error FLW 974 "[$port getName] is driven by [$inst getName] ($master), not by a tie."
        }
        set load [$inst findITerm A]
        set current [$load getNet]
    }
    if {$driver ne "NULL" && ![regexp {__conb_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 980 "[$port getName] passes too many buffers to reach its tie."
    }
    $load disconnect
    $load connect $net

    # DEAD TIES
    if {$driver eq "NULL"} {
        if {[llength [$current getITerms]] == 0 && [llength [$current getBTerms]] == 0} {
            odb::dbNet_destroy $current
        }
        return
    }
    set tie [$driver getInst]
    set used 0
    foreach iterm [$tie getITerms] {
        set tie_net [$iterm getNet]
        if {![$iterm isOutputSignal] || $tie_net eq "NULL"} {
            continue
        }
        if {[llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]] > 0} {
            set used 1
        } else {
            $iterm disconnect
            odb::dbNet_destroy $tie_net
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}

# STITCHING
# Flops of one clock gate, or of one root mux without a gate, are consecutive and share a clock
# source. Wherever the chain passes to another source, a dlxtn lockup latch is inserted on the
# launching flop's clock net. It holds the bit while that clock is high, so the next flop may be
# clocked up to half a scan_clk period later. Skew inside one source is left to the tree and hold repair.
set latches 0
set lines {}
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set root [lindex $chain_roots $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        utl::error FLW 975 "The block has no port scan_in\[$chain\]."
    }
    set feed [$port getNet]
    if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $feed
    }
    set position 0
    set previous {}
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y source
        if {$previous ne "" && $source ne [lindex $previous 3]} {
            set launch [lindex $previous 0]
            set name "scan_lockup_${chain}_$position"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $feed
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [$launch getLocation] launch_x launch_y
            $latch setOrient [$launch getOrient]
            $latch setLocation [expr {$launch_x + [[$launch getMaster] getWidth]}] $launch_y
            $latch setPlacementStatus PLACED
            lappend lines "$chain $position $name [$lockup_master getName] $root"
            incr position
            incr latches
            set feed $latch_net
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $feed
        lappend lines "$chain $position [$inst getName] [[$inst getMaster] getName] $root"
        incr position
        set feed [scan_output_net $block $inst]
        set previous $flop
    }
    if {$previous eq ""} {
        utl::error FLW 976 "Chain $chain has no flops."
    }
    if {[lindex $previous 0] in $synchronizers} {
        utl::error FLW 977 "Chain $chain ends on the synchronizer stage [[lindex $previous 0] getName]."
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        utl::error FLW 978 "The block has no port scan_out\[$chain\]."
    }
    scan_tie_output $block $port $feed
    lappend lengths [llength [lindex $chains $chain]]
}
global_connect

# CHAIN FILE
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, position, instance, cell, clock root"
puts $chain_file [join $lines \n]
close $chain_file

utl::info FLW 979 "Scan chains: flops [join $lengths {, }] in chains 0 to [expr {[llength $lengths] - 1}], $latches lockup latches, $plain synchronizer flops left off."
