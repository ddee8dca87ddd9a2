source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_RESULTS)/5_route.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Port budgets count from the built tree, so the SDC is read as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The slow corner is extracted with the flow's rules and the fast corner with their minimum counterpart.
set rcx_rules [dict create slow $::env(RCX_RULES) fast [string map {.max. .min.} $::env(RCX_RULES)]]
if {[dict get $rcx_rules fast] eq $::env(RCX_RULES) || ![file exists [dict get $rcx_rules fast]]} {
    utl::error FLW 950 "No minimum extraction rules beside $::env(RCX_RULES)."
}

# Extraction rewrites each wire as ordered paths through several vias, and the router reads every segment
# past a path's first via on the layer that via reached. Its met2 read as met1 gave the 400,000 to 670,000
# first-pass violations of runs R10 and R12. A second process therefore extracts a scratch copy, and this
# session only reads the SPEF, so that its wires stay as the router wrote them. Placement estimates make
# the resizer re-estimate the nets it changes, and the SPEF replaces them on every routed net.
proc extract_corners {} {
    set scratch $::env(OBJECTS_DIR)/eco_extract
    write_db $scratch.odb
    set script [open $scratch.tcl w]
    puts $script "read_db $scratch.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    dict for {corner rules} $::rcx_rules {
        puts $script "extract_parasitics -ext_model_file $rules"
        puts $script "write_spef $::env(OBJECTS_DIR)/eco_$corner.spef"
    }
    close $script
    exec {*}$::env(OPENROAD_CMD) -no_splash $scratch.tcl >& $::env(LOG_DIR)/5_4_eco_extract.log
    file delete $scratch.odb

    estimate_parasitics -placement
    dict for {corner rules} $::rcx_rules {
        read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
    }
}

proc report_figures {label} {
    foreach corner {slow fast} {
        utl::report [format "%s %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    utl::report "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# New, resized and moved cells against an earlier cell_states.
proc changed_cells {before} {
    set changed [dict create]
    dict for {name state} [cell_states] {
        if {![dict exists $before $name]} {
            dict set changed $name added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            dict set changed $name resized
        } elseif {[dict get $before $name] ne $state} {
            dict set changed $name moved
        }
    }
    return $changed
}

# Nets whose pins changed, or that reach a changed cell.
proc changed_nets {cells_before pins_before} {
    set cells [changed_cells $cells_before]
    set nets {}
    dict for {name pins} [net_pins] {
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {$changed} {
                break
            }
            set changed [dict exists $cells [string range $pin 0 [string last / $pin]-1]]
        }
        if {$changed} {
            lappend nets [[ord::get_db_block] findNet $name]
        }
    }
    return $nets
}

proc drc_count {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

# Liberty's max_capacitance by cell and pin or bus, the smaller where files disagree. A limit given on a bus
# holds for each of its bits.
proc liberty_cap_limits {paths} {
    set limits [dict create]
    foreach path $paths {
        set file [open $path]
        set cell ""
        set depth 0
        set groups {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind name]} {
                lappend groups [list $name [expr {$depth + 1}]]
            } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && [llength $groups]} {
                set key $cell/[lindex $groups end 0]
                if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
                    dict set limits $key $value
                }
            }
            incr depth [expr {[llength [split $line "\{"]] - [llength [split $line "\}"]]}]
            while {[llength $groups] && [lindex $groups end 1] > $depth} {
                set groups [lrange $groups 0 end-1]
            }
        }
        close $file
    }
    if {![dict size $limits]} {
        utl::error FLW 955 "No max_capacitance in the Liberty files."
    }
    return $limits
}

# The timer misses a macro output over its capacitance limit at the slow corner, where both corners share the
# macro's one view: in R19 an SRAM read output with 28.43 fF at the slow corner, against 27.56 fF,
# passed the ECO stage's check and failed sign-off's. Each macro output net is therefore measured here at the
# slow corner, as {net {timer net, driving pin}} for every net within the margin of its limit.
proc macro_output_loads {margin} {
    set over [dict create]
    set scale [expr {1.0 - $margin / 100.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set limit ""
            foreach key [list $master/$pin $master/[lindex [split $pin {[}] 0]] {
                if {[dict exists $::cap_limits $key]} {
                    set limit [dict get $::cap_limits $key]
                    break
                }
            }
            if {$limit eq ""} {
                continue
            }
            set sta_pin [sta::find_pin [$inst getName]/$pin]
            if {$sta_pin eq "NULL" || $sta_pin eq ""} {
                utl::error FLW 957 "The timer has no pin [$inst getName]/$pin."
            }
            set ::macro_load_net [string map {[ \\[ ] \\]} [get_full_name [$sta_pin net]]]
            with_output_to_variable ::macro_load_report {
                report_net -digits 6 -corner slow $::macro_load_net
            }
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\n} $::macro_load_report -> low high]} {
                utl::error FLW 957 "No total capacitance reported for the net $::macro_load_net."
            }
            if {$high eq ""} {
                set high $low
            }
            if {$high > $limit * $scale} {
                utl::report [format "Macro output %s/%s: %.5f pF at the slow corner, limit %.5f pF" [$inst getName] $pin $high $limit]
                dict set over [[$iterm getNet] getName] [list [$sta_pin net] $iterm]
            }
        }
    }
    return $over
}

# Nets over a capacitance limit, within a margin of the slew limit, or macro outputs within the margin of their
# capacitance limit, each with its driving pin. The margin covers the coupling that rerouted neighbours add: on
# R16 the bits of a bus next to the buffered ones came out 0.02 ns over after routing. Clock nets are left to
# the tree.
proc overloaded_nets {margin} {
    set report $::env(REPORTS_DIR)/5_4_eco_overloaded.rpt
    set_max_transition [expr {$::design_max_slew * (1.0 - $margin / 100.0)}] [current_design]
    report_check_types -max_slew -max_capacitance -violators > $report
    set_max_transition $::design_max_slew [current_design]
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set nets [dict create]
    foreach line $lines {
        if {![string match "*(VIOLATED)" $line]} {
            continue
        }
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 953 "No pin [lindex $line 0] for the violation \"$line\"."
        }
        set net [sta::sta_to_db_net [$pin net]]
        if {[$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
            utl::warn FLW 954 "Net [$net getName] over its limit has no single driving cell pin, and is left alone."
            continue
        }
        dict set nets [$net getName] [list [$pin net] [lindex $drivers 0]]
    }
    # Macro outputs that the timer's report leaves out come last, so that a report that holds them all gives the
    # same order of buffers as before the macro check was added.
    dict for {name item} [macro_output_loads $margin] {
        if {![dict exists $nets $name]} {
            dict set nets $name $item
        }
    }
    return $nets
}

# CLOCK SKEW
# The sink balance of the tree stage reads placement estimates. On the routed database of run R24 the branch wires
# of three regions came out up to 0.19 ns faster than estimated, and the earliest ordinary flops arrived 0.606 ns
# ahead of the latest at the slow corner, over the 0.6 ns of the specification. Each round therefore reads the
# arrivals on the extracted parasitics, and every clock gate or ungated group whose earliest ordinary flop is more
# than skew_goal ahead of the latest ordinary flop gets a clkbuf_1 ahead of its clock input, which drives that
# input alone and adds 0.1 to 0.2 ns there at the slow corner. The ordinary flops are those of the clock report:
# every register clock pin other than macro pins and the sinks of the skew schedule. The goal leaves 0.05 ns of the
# limit to the rerouted branch nets. A gate or group whose latest flop is within 0.3 ns of the latest is left with
# a warning, since the pad could make it the latest. Hold repair of the same round sees the later capture, and a
# scan chain passes from one gate or group to another only through a lockup latch.
set skew_goal 0.55
source $::env(PROJECT_DIR)/constraints/skew_schedule.tcl
set ::scheduled_pins {}
foreach entry $skew_schedule {
    foreach pattern [dict get $entry pins] {
        foreach pin [get_pins -quiet $pattern] {
            dict set ::scheduled_pins [get_full_name $pin] 1
        }
    }
}
if {![dict size $::scheduled_pins]} {
    utl::error FLW 965 "The skew schedule matches no pin."
}

# The clock gate or ungated group that each ordinary flop hangs from, with the earliest and latest late rising
# arrival of its flops, as {name {min max}}; a flop behind neither is listed under the cell its clock came from.
proc clock_sources {} {
    set sources [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[string match sky130_sram_* [[[$pin instance] cell] name]] || [dict exists $::scheduled_pins [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
            utl::error FLW 966 "[get_full_name $pin] has no clock arrival."
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set name NONE
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            set name [$inst getName]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [regexp {^(core|axi)_group_} $name]
                || [$inst findITerm A] eq "NULL"} {
                break
            }
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
        }
        if {[dict exists $sources $name]} {
            lassign [dict get $sources $name] low high
            dict set sources $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
            dict set sources $name [list $arrival $arrival]
        }
    }
    return $sources
}

proc report_skew {label} {
    set sources [clock_sources]
    set lows [lmap {name range} $sources {lindex $range 0}]
    set highs [lmap {name range} $sources {lindex $range 1}]
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    utl::report [format "%s: ordinary flops %.3f to %.3f ns, skew %.3f ns" $label $low $high [expr {$high - $low}]]
    return [list $sources $low $high]
}

proc pad_skew {round} {
    lassign [report_skew "Round $round clock skew before pads"] sources low high
    set pads 0
    dict for {name range} $sources {
        lassign $range first last
        if {$first >= $high - $::skew_goal} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || !([string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [regexp {^(core|axi)_group_} $name])} {
            utl::warn FLW 967 [format "Clock skew: flops from %s arrive %.3f ns before the latest, behind no gate or group, left as they are." $name [expr {$high - $first}]]
            continue
        }
        if {$last > $high - 0.3} {
            utl::warn FLW 967 [format "Clock skew: %s spans %.3f to %.3f ns, too near the latest %.3f ns for a pad." $name $first $last $high]
            continue
        }
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set location [lmap value [$inst getLocation] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins [$input getName]] -location $location \
            -buffer_name eco_clock_pad -net_name eco_clock_pad_clk
        utl::report [format "Round %d: clock pad ahead of %s, its flops %.3f to %.3f ns" $round $name $first $last]
        incr pads
    }
    utl::report "Round $round: $pads clock pads"
    return $pads
}

# SCHEDULED PINS
# The clock hook pads each scheduled pin's group to its offset on global routes, and the routed wires then move
# the pins by up to about 0.25 ns: in run R28 the accumulator Q table's clk1 came out 0.254 ns earlier than its
# listing on the extracted parasitics, over the clock report's 0.25 ns. Each round therefore measures every
# scheduled pin against the mean of the ordinary flops, as the clock report does, and a pin more than
# schedule_goal earlier than its listing gets a clkbuf_1 ahead of its group's input, as the skew pads do, until
# it is within the goal or has schedule_pad_limit pads of this stage. A pin later than its listing by more than
# the goal is reported, since no pad makes it earlier.
set schedule_goal 0.15
set schedule_pad_limit 2
set ::listed_offsets {}
foreach entry $skew_schedule {
    foreach pattern [dict get $entry pins] {
        foreach pin [get_pins -quiet $pattern] {
            dict set ::listed_offsets [get_full_name $pin] [dict get $entry offset_ns]
        }
    }
}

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

# Each scheduled pin's offset from the ordinary flops' mean less its listed offset, as {pin drift}.
proc schedule_drifts {label} {
    set mean [ordinary_mean]
    set drifts {}
    dict for {name listed} $::listed_offsets {
        set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
        set drift [expr {$offset - $listed}]
        dict set drifts $name $drift
        utl::report [format "%s: %s offset %+.3f ns, listed %+.3f, off by %+.3f" $label $name $offset $listed $drift]
    }
    return $drifts
}

proc pad_schedule {round} {
    set pads 0
    dict for {name drift} [schedule_drifts "Round $round schedule before pads"] {
        if {$drift > $::schedule_goal} {
            utl::warn FLW 969 [format "Skew schedule: %s is %.3f ns later than its listing, left as it is." $name $drift]
            continue
        }
        set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(core|axi)_group_} [[$driver getInst] getName]]} {
            utl::error FLW 982 "Skew schedule: $name hangs from no group of its own."
        }
        set group [$driver getInst]
        set location [lmap value [$group getLocation] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
        set mean [ordinary_mean]
        set listed [dict get $::listed_offsets $name]
        for {set count 0} {$drift < -$::schedule_goal && $count < $::schedule_pad_limit} {incr count} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins [[$group findITerm A] getName]] \
                -location $location -buffer_name eco_clock_pad -net_name eco_clock_pad_clk
            set before $drift
            set drift [expr {[get_property [get_pins $name] arrival_max_rise] - $mean - $listed}]
            utl::report [format "Round %d: clock pad ahead of %s for %s, off by %+.3f ns, now %+.3f (estimated)" \
                $round [$group getName] $name $before $drift]
            incr pads
        }
        if {$drift < -$::schedule_goal} {
            utl::warn FLW 969 [format "Skew schedule: %s is still %.3f ns earlier than its listing after %d pads." \
                $name [expr {-$drift}] $::schedule_pad_limit]
        }
    }
    utl::report "Round $round: $pads schedule pads"
    return $pads
}

proc timed {label command} {
    set start [clock seconds]
    uplevel 1 $command
    utl::report "$label took [expr {[clock seconds] - $start}] s"
}

timed "Extraction" extract_corners
report_figures "Routed"

# DETAILED ROUTE SETTINGS
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
lappend route_args -verbose 1 -drc_report_iter_step 5 -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log

# GLOBAL ROUTE SETTINGS
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# MARGINS
# Until the round's extraction, changed nets are timed on placement estimates, and on this block those
# gave up to 0.9 ns more setup slack than extraction.
set slew_margin 10
set cap_margin 10
set overload_margin 10
set cap_limits [liberty_cap_limits [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]]
set design_max_slew 1.5  ;# set_max_transition of both SDCs
set setup_margin 0.1
set hold_margin 0.05

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    # REPAIR
    remove_fillers
    set cells_before [cell_states]
    set pins_before [net_pins]

    # INCREMENTAL ROUTING
    # The global router takes up a net only if its pins moved since routing started, so it starts before
    # the repair. Buffer removal under incremental routing stopped with GRT-0703, since routes loaded from
    # guides have no segment ends at the pins, so setup repair keeps every buffer.
    global_route -start_incremental

    # CLOCK SKEW
    pad_skew $round

    # SCHEDULED PINS
    pad_schedule $round

    # OVERLOADED NETS
    # The resizer buffers a net by its own wire estimate, which misses the diodes and detours of the routed
    # wire, so on R16 it only resized drivers and the routed nets stayed over. Each net over its limit on the
    # extracted parasitics, or within the margin of its slew limit, therefore first gets a buffer beside its
    # driver that takes over every load, the diodes included. This runs before repair_design, since the
    # resizer's changes put its nets back on placement estimates, which hide the overload.
    dict for {name net_driver} [overloaded_nets $overload_margin] {
        lassign $net_driver net driver
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $::env(ECO_OVERLOAD_BUFFER) -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_overload_buffer -net_name eco_overload_net
        utl::report "Round $round: buffered $name behind [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    report_figures "Round $round after buffering overloaded nets (estimated)"

    timed "Round $round repair_design" {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
    }
    report_figures "Round $round after repair_design (estimated)"

    timed "Round $round setup repair" {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -skip_buffer_removal -verbose
    }
    report_figures "Round $round after setup repair (estimated)"
    if {[sta::worst_slack -min] < 0} {
        timed "Round $round hold repair" {
            repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
        }
        report_figures "Round $round after hold repair (estimated)"
    }

    # PLACEMENT
    # Unchanged cells are locked, so that legalization moves only new and resized ones. Tie cells stay
    # movable, since legalization put new cells inside the padding of locked ones.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && $master ne "sky130_fd_sc_hd__conb_1"
            && [lindex [dict get $cells_before $name] 0] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    timed "Round $round detailed_placement" {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # OLD WIRES
    # Old wires of a changed net would tie the router to pins that moved or left the net.
    set kinds [dict values [changed_cells $cells_before]]
    set removed [llength [lmap name [dict keys $cells_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
    utl::report [format "Round %d: %d cells added, %d resized, %d moved, %d removed" $round \
        [llength [lsearch -all $kinds added]] [llength [lsearch -all $kinds resized]] [llength [lsearch -all $kinds moved]] $removed]
    set rerouted [changed_nets $cells_before $pins_before]
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "Round $round: [llength $rerouted] nets to route again"

    # ROUTING
    timed "Round $round incremental global route" {
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    }
    timed "Round $round detailed_route" {
        detailed_route {*}$route_args
    }
    utl::report "Round $round: [drc_count $drc_report] DRT violations after detailed_route"

    # ANTENNAS
    # Rerouted long nets can break the antenna rules again, so diodes and routing alternate until they pass.
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        timed "Round $round antenna detailed_route" {
            detailed_route {*}$route_args
        }
        incr antenna_rounds
        utl::report "Round $round: [drc_count $drc_report] DRT violations after antenna round $antenna_rounds"
    }

    # FILL
    # The antenna rounds may leave a diode against a tie cell's padding (DPL-0033 on R27 after three rounds).
    # The routes are complete and clean by then, so the padding is reported here and dropped for the fill and
    # the final placement check, which still holds every cell to its site and row.
    if {[catch {check_placement -verbose} message]} {
        utl::warn FLW 968 "Round $round: the placement check with tie cell padding failed before the fill: $message"
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    timed "Round $round extraction" extract_corners
    report_figures "Round $round extracted"
    report_skew "Round $round extracted clock skew"
    schedule_drifts "Round $round extracted schedule"
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [dict size [overloaded_nets 0]] == 0} {
        break
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.rpt
if {![design_is_routed -verbose]} {
    utl::error FLW 951 "The ECO left unrouted nets."
}
# CLOCK PAD RECORD
# Sign-off holds the clock tree frozen except for the cells named here: each clock pad and the gate or group
# that it drives. Pads sit in the hierarchy of their load, so they are found by the last part of the name.
set pad_pattern {(^|/)eco_clock_pad[0-9]*$}
set pad_names {}
foreach inst [$block getInsts] {
    if {![regexp $pad_pattern [$inst getName]]} {
        continue
    }
    lappend pad_names [$inst getName]
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            lappend pad_names [[$load getInst] getName]
        }
    }
}
set pad_file [open $::env(RESULTS_DIR)/clock_pads.toml w]
puts $pad_file "# Written by the ECO stage (flow/eco.tcl): the clock skew and schedule pads and the gates and groups they drive."
puts $pad_file "\[frozen\]"
puts $pad_file "except = \["
foreach name [lsort -unique $pad_names] {
    puts $pad_file "    \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $pad_file "\]"
close $pad_file
utl::report "Clock pad record: [llength [lsearch -all -regexp $pad_names $pad_pattern]] pads, [llength $pad_names] names"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
