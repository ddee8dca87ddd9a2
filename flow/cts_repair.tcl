set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the flops of one clock, in ns, macros and scheduled sinks left out.
proc flop_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match sky130_sram_* [[[$pin instance] cell] name]] || [dict exists $::scheduled_pins [get_full_name $pin]]
            || [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# SKEW SCHEDULE
# The sinks of each entry get a group of their own once the leaves are split, stay out of the sink balance and
# are padded to their offset after the tree balance.
source $::env(PROJECT_DIR)/constraints/skew_schedule.tcl
set ::scheduled_pins {}
set ::scheduled_groups {}

# LEAF SPLIT
# A bank enable can span units, so some leaf buffers drive registers up to 2 mm apart and their clock pins
# exceed 150 ps of slew at typical. A leaf net wider than 150 um or with more than 14 sinks is split across
# its longer side, and each half gets its own copy of the buffer in its middle, so both halves keep the
# same number of stages. Lockup latches count as sinks, since each hangs on its launching flop's leaf.
set splits 0
for {set round 0} {$round < 4} {incr round} {
    set wide {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] < 2} {
            continue
        }
        set sinks 1
        foreach iterm $loads {
            if {![regexp {sky130_fd_sc_hd__(s?e?df|dlxtn)|sky130_sram_} [[[$iterm getInst] getMaster] getName]]} {
                set sinks 0
                break
            }
        }
        set box [$net getTermBBox]
        if {$sinks && ([$box dx] + [$box dy] > 150 * [$block getDbUnitsPerMicron] || [llength $loads] > 14)} {
            lappend wide [list $driver $loads [expr {[$box dx] > [$box dy] ? 0 : 1}]]
        }
    }
    if {![llength $wide]} {
        break
    }
    foreach item $wide {
        lassign $item driver loads axis
        set loads [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $loads]
        set kept [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        set half [lrange $loads [expr {[llength $loads] / 2}] end]
        set name [[$driver getInst] getName]_split_$splits
        set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        [$copy findITerm X] connect $net
        set x_sum 0
        set y_sum 0
        foreach iterm $half {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        $copy setLocation [expr {$x_sum / [llength $half]}] [expr {$y_sum / [llength $half]}]
        $copy setPlacementStatus PLACED
        set x_sum 0
        set y_sum 0
        foreach iterm $kept {
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        [$driver getInst] setLocation [expr {$x_sum / [llength $kept]}] [expr {$y_sum / [llength $kept]}]
        incr splits
    }
}

# ROOT SPLIT
# Splitting the leaves of a wide bank doubles the load on the tree builder's buffers above them, and on the widest
# banks their slew passed 0.6 ns. Such a buffer with more than 8 loads gets a copy in the same place, and each
# drives the loads on one side of the bank, so its driver sees one more input and every sink the same stages.
set root_splits 0
set wide {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
        continue
    }
    set inner 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
        }
    }
    if {$inner} {
        lappend wide [list [lindex [split [$inst getName] _] 1] $inst]
    }
}
# Deepest first, so that each split is seen by the buffer above before that one is judged.
set wide [lmap item [lsort -integer -decreasing -index 0 $wide] {lindex $item 1}]
while {[llength $wide]} {
    set wide [lassign $wide inst]
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
    set loads [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set name [$inst getName]_split_$root_splits
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend wide $inst $copy
    incr root_splits
}
global_connect
estimate_parasitics -placement
utl::info FLW 945 "Leaf split: $splits clock buffers added, $root_splits root buffers split."

# Estimated load of a clock net, in fF.
proc net_load {net} {
    set ::sized_net [$net getName]
    with_output_to_variable ::sized_report { report_net -digits 5 $::sized_net }
    if {![regexp {Total capacitance:\s+([\d.]+)} $::sized_report -> load]} {
        utl::error FLW 962 "No load reported for clock net $::sized_net."
    }
    return [expr {$load * 1000.0}]
}

# SCHEDULED GROUPS
# Each scheduled sink gets a group of its own: a clkbuf_4 that drives that sink alone, placed just outside the
# macro edge nearest to the pin. Its input is the input net of whichever ungated group or clock gate, within 400 um
# of the pin and on the same clock, arrives earliest, the pin's own group included. Those are branch nets that
# already reach the pin's neighbourhood, so the group adds little wire that toggles while acquisition is stopped, and it starts
# at a branch's arrival, ahead of the groups that the sink balance pads. A negative offset needs that early side,
# since a macro clock pin can hang on a heavy branch that no pad delays (the window table's clk0 in run R16).
#
# Earlier versions, each run from the placement of R16:
# - One buffer beside the entry's earliest group for both pins of a macro put the wire across the macro behind
#   it, and the far pin reached 0.67 ns of slew at ss once routed (run R19).
# - A group for each pin on the entry's earliest group's input lengthened that branch's wire, and the latest
#   sink came to 3.496 ns at the tree stage.
# - A feed beside the earliest group, with its own stage ahead of the pins' groups, left the window table's clk0
#   at -0.074 ns against -0.40, and relays along a feed beside its branch buffer left it at +0.004 ns.
# - A feed beside the branch buffer of the entry's earliest group, without relays (run R21), met the schedule at
#   the tree stage, but its seven feed wires ran beside the branches, idle power rose to 15.1% of full load, and
#   the window table's 3,000 um feed routed 0.3 ns faster than its estimate.
# A scheduled sink behind a clock gate has no group to leave, so it stops the flow.
# A macro clock pin and the few microns to it load the group with about 10 fF, where a clkbuf_16 (run R22) drew
# three times a clkbuf_4's power and was no faster.
set group_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set pin_gap [expr {5 * [$block getDbUnitsPerMicron]}]

# A point just outside the edge of the pin's instance that lies nearest to the pin, for a buffer of the given master.
proc beside_pin {iterm master gap} {
    set inst_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set edges [list \
        [list [expr {$x - [$inst_box xMin]}] [expr {[$inst_box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
        [list [expr {[$inst_box xMax] - $x}] [expr {[$inst_box xMax] + $gap}] [expr {$y - $height / 2}]] \
        [list [expr {$y - [$inst_box yMin]}] [expr {$x - $width / 2}] [expr {[$inst_box yMin] - $gap - $height}]] \
        [list [expr {[$inst_box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$inst_box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Clock inputs of the ungated groups and the clock gates as the tree builder left them, the candidate feeds of the
# scheduled pins. Both hang from branch nets. Gates count since release 1.1 gates the read registers, which took
# the ungated groups beside the window table that its clk0 had fed from (-0.074 ns against -0.40 at the tree stage
# of a build without gate candidates).
set ::emptied {}
set ::feed_radius [expr {400 * [$block getDbUnitsPerMicron]}]
set ::feed_inputs {}
foreach inst [$block getInsts] {
    if {[regexp {^(core|axi)_group_} [$inst getName]]} {
        lappend ::feed_inputs [$inst findITerm A]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend ::feed_inputs [$inst findITerm CLK]
    }
}
foreach entry $skew_schedule {
    set entry_name [dict get $entry name]
    set sinks {}
    set groups {}
    foreach pattern [dict get $entry pins] {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            utl::error FLW 943 "Skew schedule entry $entry_name: $pattern matches no pin."
        }
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(core|axi)_group_} [[$driver getInst] getName]]} {
                utl::error FLW 943 "Skew schedule entry $entry_name: [get_full_name $pin] hangs from no ungated group."
            }
            if {[dict exists $::scheduled_pins [get_full_name $pin]]} {
                utl::error FLW 943 "Skew schedule entry $entry_name: [get_full_name $pin] is also in [dict get $::scheduled_pins [get_full_name $pin]]."
            }
            lappend sinks $iterm
            dict set groups [[$driver getInst] getName] [get_property [get_pins [[[$driver getInst] findITerm A] getName]] arrival_max_rise]
            dict set ::scheduled_pins [get_full_name $pin] $entry_name
        }
    }
    foreach iterm $sinks {
        # Candidate feeds: the input net of the pin's own group and of every ungated group or clock gate of the
        # same clock within 400 um of the pin; the earliest arrival wins.
        set own [[[$iterm getNet] getFirstOutput] getInst]
        set clock [get_full_name [lindex [get_property [get_pins [[$own findITerm A] getName]] clocks] 0]]
        lassign [beside_pin $iterm $group_master $pin_gap] px py
        set best [$own findITerm A]
        set best_arrival [get_property [get_pins [$best getName]] arrival_max_rise]
        set far $best
        set far_arrival $best_arrival
        foreach input $::feed_inputs {
            set cand [$input getInst]
            if {[dict exists $::scheduled_groups [$cand getName]]} {
                continue
            }
            lassign [$cand getLocation] cx cy
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$distance > 2 * $::feed_radius} {
                continue
            }
            set pin [get_pins [$input getName]]
            if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} {
                continue
            }
            set a [get_property $pin arrival_max_rise]
            if {$distance <= $::feed_radius && $a < $best_arrival} {
                set best $input
                set best_arrival $a
            }
            if {$a < $far_arrival} {
                set far $input
                set far_arrival $a
            }
        }
        # Within 400 um the window table's clk0 found only a net 0.8 ns later than the other feeds' once its read
        # registers were gated (-0.062 ns against -0.40 after balance). A net up to 800 um away is taken where it
        # arrives more than 0.3 ns earlier.
        if {$far_arrival < $best_arrival - 0.3} {
            set best $far
            set best_arrival $far_arrival
        }
        set name [$own getName]_${entry_name}_[[$iterm getMTerm] getName]
        set group [odb::dbInst_create $block $group_master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$group findITerm A] connect [$best getNet]
        $iterm disconnect
        $iterm connect $net
        [$group findITerm X] connect $net
        $group setLocation $px $py
        $group setPlacementStatus PLACED
        utl::report [format "Schedule feed %s from %s at %.3f ns" $name [[$best getInst] getName] $best_arrival]
        dict set ::scheduled_groups [$group getName] [list $entry_name [dict get $entry offset_ns]]
    }
    lappend ::emptied {*}[dict keys $groups]
}
# Groups that the scheduled pins left without sinks are removed once every entry is placed, since a later
# entry may still take its feed from one of them.
foreach name [lsort -unique $::emptied] {
    set old [$block findInst $name]
    set old_net [[$old findITerm X] getNet]
    if {![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        [$old findITerm A] disconnect
        odb::dbInst_destroy $old
        odb::dbNet_destroy $old_net
    }
}
if {[llength $skew_schedule]} {
    estimate_parasitics -placement
    utl::info FLW 952 "Skew schedule: [llength $skew_schedule] entries, [dict size $::scheduled_pins] sinks on groups of their own."
}

# SINK BALANCE
# Each register or macro clock pin hangs from one clock gate or ungated group, and sinks under one of them arrive
# within a few picoseconds of each other. The target is the 97th percentile of both clocks, near the far and wide
# banks that set it. Early gates and groups get pads until none is more than 0.15 ns early. A gate's pads
# stand behind it, on its gated clock, so that they stop with it. A group never stops, so its pads stand
# ahead of it, where each drives a single input.
proc gate_means {} {
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [regexp {^(core|axi)_group_} [$inst getName]]} {
                break
            }
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL"} {
            dict lappend sums [$inst getName] [get_property $pin arrival_max_rise]
        }
    }
    return [dict map {name arrivals} $sums {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
}

# Each gate or group, its clock input, and how late its sinks arrive against the target.
proc gate_gaps {target} {
    set block [ord::get_db_block]
    set gaps {}
    dict for {name mean} [gate_means] {
        if {[dict exists $::scheduled_groups $name]} {
            continue
        }
        set inst [$block findInst $name]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        lappend gaps [list $input [expr {$mean - $target}] $inst]
    }
    return $gaps
}

# Pads stacked on one spot spread out when legalized, and the wires between them added up to 0.3 ns on chains
# of nine, so each step is legalized before the arrivals are read again.
proc settle {} {
    global_connect
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}

# A pad of the given delay at ss: clkdlybuf4s50 (0.8 ns) and clkdlybuf4s25 (0.45 ns) take the large steps, and
# clkbuf_1 (0.25 ns) makes up the rest. At typical a clkbuf_1 takes 16 fJ a cycle where a clkbuf_2 of the same
# delay takes 26 fJ, and it drives a single pad or group input. Each is chosen with 0.1 ns in hand, since a cell
# that overshoots is trimmed whole.
proc pad {inst delay name} {
    set location [lmap value [$inst getLocation] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
    set gated [expr {[$inst findITerm GCLK] ne "NULL"}]
    set cells {}
    # Behind a gate the first pad drives the roots of the gate's tree, which a clkbuf_1 or a delay cell
    # drives too slowly, so a clkbuf_4 takes that place. Later pads drive a single pad input.
    set padded 0
    if {$gated} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match *clock_pad* [[$iterm getInst] getName]]} {
                set padded 1
            }
        }
    }
    if {$gated && !$padded} {
        lappend cells clkbuf_4
        set delay [expr {$delay - 0.25}]
    }
    while {$delay >= 0.9} {
        lappend cells clkdlybuf4s50_1
        set delay [expr {$delay - 0.8}]
    }
    if {$delay >= 0.5} {
        lappend cells clkdlybuf4s25_1
        set delay [expr {$delay - 0.45}]
    }
    while {$delay >= 0.2 || ![llength $cells]} {
        lappend cells clkbuf_1
        set delay [expr {$delay - 0.25}]
    }
    foreach cell $cells {
        if {$gated} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net [[[$inst findITerm GCLK] getNet] getName] \
                -location $location -buffer_name $name -net_name ${name}_clk
        } else {
            insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [get_pins [[$inst findITerm A] getName]] \
                -location $location -buffer_name $name -net_name ${name}_clk
        }
    }
    return [llength $cells]
}

# Both trees take one target, since paths between them are timed as synchronous.
set arrivals [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]]
set target [lindex $arrivals [expr {int(0.97 * [llength $arrivals])}]]
set shares {}
foreach share {0 0.1 0.5 0.9 0.97} {
    lappend shares [format %.3f [lindex $arrivals [expr {int($share * [llength $arrivals])}]]]
}
lappend shares [format %.3f [lindex $arrivals end]]
utl::info FLW 947 "Sink arrivals before balance: [join $shares {, }] ns at 0, 10, 50, 90, 97 and 100%."

# EXPRESS FEEDS
# The widest banks come out of the tree builder with three levels, and a far one then ends 0.4 ns behind the target.
# Up to eight gates or groups more than 0.05 ns behind it get a clkbuf_16 of their own beside their mux, which
# drives the wire to them directly, with a relay halfway beyond 1,200 um. They skip their trunk, region and branch,
# arrive early and are padded like the rest.
proc clock_mux {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *_clock_mux/u_cell [$inst getName]]} {
            return $inst
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    return NULL
}

set late {}
foreach gap [gate_gaps $target] {
    if {[lindex $gap 1] > 0.05} {
        lappend late $gap
    }
}
set express 0
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach gap [lrange [lsort -real -decreasing -index 1 $late] 0 7] {
    set load [lindex $gap 0]
    set mux [clock_mux $load]
    lassign [$mux getLocation] mux_x mux_y
    lassign [[$load getInst] getLocation] x y
    set hops [expr {abs($x - $mux_x) + abs($y - $mux_y) > 1200 * [$block getDbUnitsPerMicron] ? 2 : 1}]
    for {set hop $hops} {$hop > 0} {incr hop -1} {
        set fraction [expr {($hop - 1.0) / $hops}]
        set buffer [odb::dbInst_create $block $tree_master express_${express}_$hop]
        set net [odb::dbNet_create $block express_${express}_${hop}_clk]
        $net setSigType CLOCK
        $load disconnect
        $load connect $net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($mux_x + $fraction * ($x - $mux_x))}] [expr {round($mux_y + $fraction * ($y - $mux_y))}]
        $buffer setPlacementStatus PLACED
        set load [$buffer findITerm A]
    }
    $load connect [[$mux findITerm X] getNet]
    incr express
}
settle

# SIZING BELOW EARLY GATES
# The tree builder puts a clkbuf_16 at every node below the gates: 1,544 of them in the final netlist of run
# R22, about one for every seven flops, which drew 11.2 mW of the clock network's 24.1 mW on the sign-off
# workload. Below a gate whose flops arrive at least 0.2 ns ahead of the target, every such buffer with an
# estimated load of at most 35 fF becomes a clkbuf_8, deepest first, so that each parent is judged with its
# children's smaller inputs. There a clkbuf_8 passes under 0.08 ns of slew at typical, the edge of the clkbuf_16
# trees it replaces, and the delay it adds is taken from the pads that the gate would get. Sized below every
# gate on R22's placement, the 97th percentile of the sinks rose by 0.1 ns on placement estimates, which the
# insertion limit of 3.5 ns does not leave, so the late banks that set the target keep their clkbuf_16.
set tree_buffers {}
foreach gap [gate_gaps $target] {
    lassign $gap input lateness inst
    if {$lateness > -0.2 || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set child [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^clkbuf_(\d+)_} [$child getName]]} {
                lappend pending [[$child findITerm X] getNet]
                lappend tree_buffers [list [lindex [split [$child getName] _] 1] $child]
            }
        }
    }
}
set sized 0
foreach item [lsort -integer -decreasing -index 0 $tree_buffers] {
    set inst [lindex $item 1]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" && [net_load [[$inst findITerm X] getNet]] <= 35.0} {
        replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_8
        incr sized
    }
}
estimate_parasitics -placement
utl::info FLW 963 "Sizing below early gates: $sized of [llength $tree_buffers] tree buffers take clkbuf_8."

# EARLY BRANCHES
# A branch buffer whose every gate and group is still at least 0.25 ns early would only get pads below it, and
# its clkbuf_16 never stops. Such a branch with an estimated load of at most 250 fF becomes a clkbuf_8, at most
# about 0.2 ns slower there at ss, and the pads below it shrink by as much. A branch that feeds a scheduled
# group keeps its drive, since the schedule needs that early side.
set gaps_by_input {}
foreach gap [gate_gaps $target] {
    lassign $gap input lateness
    dict set gaps_by_input [$input getName] $lateness
}
set slowed 0
foreach inst [$block getInsts] {
    if {![regexp {^(core|axi)_clock_branch_} [$inst getName]]} {
        continue
    }
    set early 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![dict exists $gaps_by_input [$iterm getName]] || [dict get $gaps_by_input [$iterm getName]] > -0.25} {
            set early 0
        }
    }
    if {$early && [net_load [[$inst findITerm X] getNet]] <= 250.0} {
        replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_8
        incr slowed
    }
}
settle
utl::info FLW 964 "Early branches: $slowed branch buffers take clkbuf_8."

# GATE PADS
proc pad_early {target} {
    set pads 0
    for {set round 0} {$round < 6} {incr round} {
        set early {}
        foreach gap [gate_gaps $target] {
            lassign $gap input lateness inst
            if {$lateness < -0.15} {
                lappend early [list $inst [expr {-$lateness - 0.05}]]
            }
        }
        if {![llength $early]} {
            break
        }
        foreach item $early {
            incr pads [pad {*}$item clock_pad]
        }
        settle
    }
    return $pads
}
set pads [pad_early $target]

# PAD TRIM
# A gate or group that ends more than 0.1 ns behind the target loses the pad next to it, in up to three rounds.
proc unpad {inst} {
    set block [ord::get_db_block]
    if {[$inst findITerm GCLK] ne "NULL"} {
        set upstream [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$upstream getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match *clock_pad* [[[lindex $loads 0] getInst] getName]]} {
            return 0
        }
        set pad [[lindex $loads 0] getInst]
    } else {
        set pad [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        if {![string match *clock_pad* [$pad getName]]} {
            return 0
        }
        set upstream [[$pad findITerm A] getNet]
    }
    set net [[$pad findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    return 1
}

set trimmed 0
for {set round 0} {$round < 3} {incr round} {
    set removed 0
    foreach gap [gate_gaps $target] {
        lassign $gap input lateness inst
        if {$lateness > 0.1} {
            incr removed [unpad $inst]
        }
    }
    if {!$removed} {
        break
    }
    incr trimmed $removed
    settle
}
# Trimming a delay cell can leave its gate or group early again, so the early ones are padded once more.
if {$trimmed} {
    incr pads [pad_early $target]
}
set lateness [lmap gap [gate_gaps $target] {lindex $gap 1}]
utl::info FLW 948 [format "Sink balance: %d pads trimmed, gates and groups %+.3f to %+.3f ns from the target." \
    $trimmed [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness]]
utl::info FLW 944 [format "Sink balance: %d express feeds, %d pads, target %.3f ns." $express $pads $target]

# TREE BALANCE
# axi_clk has a small tree, so clock buffers go in at its root until its mean matches core_clk's
# within about half a buffer delay. The first buffer can make the tree faster, since it drives the
# root wire in place of the mux. Paths between the two are timed at 12 ns as synchronous clocks.
set axi_mux [$block findInst u_axi_clock_mux/u_cell]
set balance_buffers 0
set lag [expr {[flop_mean core_clk] - [flop_mean axi_clk]}]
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
    set settled [expr {[flop_mean core_clk] - [flop_mean axi_clk]}]
    set step [expr {($lag - $settled) / $count}]
    set lag $settled
}
utl::info FLW 941 [format "Tree balance: %d buffers on axi_clk, core_clk mean %.3f ns, axi_clk mean %.3f ns." \
    $balance_buffers [flop_mean core_clk] [flop_mean axi_clk]]

# SCHEDULED OFFSETS
# Each scheduled group is padded, or loses the pad next to it, until its sinks arrive within 0.15 ns early or
# 0.1 ns late of the ordinary flops' mean plus the listed offset. The mean is the one scripts/clock_report.tcl
# takes, over every register clock pin other than macros and scheduled sinks.
proc ordinary_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match sky130_sram_* [[[$pin instance] cell] name]] || [dict exists $::scheduled_pins [get_full_name $pin]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Each scheduled group, how late it arrives against its own target, its entry and its offset.
proc schedule_gaps {} {
    set mean [ordinary_mean]
    set means [gate_means]
    set gaps {}
    dict for {name item} $::scheduled_groups {
        lassign $item entry_name offset
        lappend gaps [list [[ord::get_db_block] findInst $name] [expr {[dict get $means $name] - $mean - $offset}] $entry_name $offset]
    }
    return $gaps
}

# Trims edit the database directly, so they are settled before the next pad goes in. Each round reads the
# arrivals with the parasitics that the given command estimates, and the edits of a round stand between the
# commands given to open and close them.
proc schedule_rounds {measure open close rounds} {
    set pads 0
    set trims 0
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$measure
        {*}$open
        set changed 0
        foreach gap [schedule_gaps] {
            lassign $gap inst lateness
            if {$lateness > 0.1 && [unpad $inst]} {
                incr trims
                incr changed
            }
        }
        if {!$changed} {
            foreach gap [schedule_gaps] {
                lassign $gap inst lateness
                if {$lateness < -0.15} {
                    incr pads [pad $inst [expr {-$lateness - 0.05}] clock_pad]
                    incr changed
                }
            }
        }
        if {$changed} {
            settle
        }
        {*}$close
        if {!$changed} {
            break
        }
    }
    {*}$measure
    return [list $pads $trims]
}

# One line for each scheduled group; out of its window the placement estimate stops the flow, global routes warn.
proc schedule_lines {parasitics stop} {
    foreach gap [schedule_gaps] {
        lassign $gap inst lateness entry_name offset
        set line [format "Skew schedule %s: %s %+.3f ns from the ordinary mean on %s, listed %+.3f." $entry_name \
            [$inst getName] [expr {$offset + $lateness}] $parasitics $offset]
        if {$lateness < -0.15 || $lateness > 0.1} {
            if {$stop} {
                utl::error FLW 943 "$line It is not within 0.15 ns early or 0.1 ns late."
            }
            utl::warn FLW 960 "$line It is not within 0.15 ns early or 0.1 ns late."
        } else {
            utl::info FLW 950 $line
        }
    }
}

if {[dict size $::scheduled_groups]} {
    lassign [schedule_rounds {estimate_parasitics -placement} {} {} 6] schedule_pads schedule_trims
    schedule_lines {placement estimates} 1
    utl::info FLW 951 "Skew schedule: $schedule_pads pads added, $schedule_trims removed on placement estimates."
}

# SCHEDULED OFFSETS ON GLOBAL ROUTES
# Placement estimates take every clock wire with met3's values. Routed, the scheduled pins of run R21 arrived
# up to 0.23 ns earlier against the ordinary mean than on those estimates, and a tree-stage trial with each pin's
# group fed from a nearby branch moved by -0.11 to +0.10 ns from placement estimates to global routes. The
# schedule is therefore met again on global routes, made as the routing stage makes them (its layer
# adjustments, clock nets on the default rule). The block is routed once, and the nets that each round's pads
# and legalization touch are routed again incrementally: a second full call left 115 nets with pins off their
# routes, the axi_clk root among them (EST-0026). The routes are then discarded: the clock nets get their rules
# back, and the stage goes on with placement estimates.
if {[dict size $::scheduled_groups]} {
    set clock_rules {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend clock_rules [$net getName] [$net getNonDefaultRule]
        }
    }
    source $::env(PROJECT_DIR)/flow/global_route.tcl
    global_route -congestion_iterations 100
    lassign [schedule_rounds {estimate_parasitics -global_routing} {global_route -start_incremental} \
        {global_route -end_incremental -congestion_iterations 100} 3] schedule_pads schedule_trims
    schedule_lines {global routes} 0
    utl::info FLW 961 "Skew schedule: $schedule_pads pads added, $schedule_trims removed on global routes."
    foreach {name rule} $clock_rules {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
    estimate_parasitics -placement
}

# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean clock arrival once the tree exists, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SIGNAL WIRE ESTIMATE
# Sign-off's slow extraction of run R11 gave 1.19 times the estimated wire capacitance over 376 sampled signal
# nets, and the fit's longest paths lost 1.3 ns from the estimate to sign-off. Repair after the tree therefore
# estimates signal wires with met1's values and that much more capacitance. Later stages read the platform's again.
set wire_cap_scale 1.19
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set found [regexp -line {^set_layer_rc -layer met1 -capacitance (\S+) -resistance (\S+)} [read $platform_rc] -> met1_cap met1_res]
close $platform_rc
if {!$found} {
    utl::error FLW 949 "No met1 values in $::env(PLATFORM_DIR)/setRC.tcl."
}
set_wire_rc -signal -capacitance [expr {$met1_cap * $wire_cap_scale}] -resistance $met1_res
estimate_parasitics -placement

# DESIGN REPAIR
# Each clock gate moved to the middle of its registers, so some enable nets now cross 300 to 800 um from a
# single-strength gate. Nothing repairs them after the tree, and routed with their antenna diodes they reached
# 11.8 ns of slew (run R09). The margins cover the antenna diodes and the routed wires, which load a net
# more than the estimate. At 20% of the Liberty limits, 1,424 pins still exceeded 1.5 ns once routed (run R11).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 50 -cap_margin 50 -verbose

# TIMING REPAIR
# The divider's paths lost 0.6 ns from this estimate to the extracted layout (run R09), so setup is
# repaired with that much in hand.
repair_timing_helper -setup_margin 0.6
detailed_placement
check_placement -verbose
global_connect
