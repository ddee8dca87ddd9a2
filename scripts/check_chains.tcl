set core_chains 7
set axi_chains 1
set length_tolerance 0.02
set clock_roots {u_core_clock_mux/u_cell core_clk u_axi_clock_mux/u_cell axi_clk}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {![info exists ::env(CHECK_CHAINS_ODB)] || ![file readable $::env(CHECK_CHAINS_ODB)]} {
    puts "FAIL: CHECK_CHAINS_ODB names no readable database"
    exit 1
}
read_db $::env(CHECK_CHAINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {master} {
    return [regexp {__(clk)?(buf|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf4s[0-9]+|clkdlybuf4s[0-9]+)_[0-9]+$} $master]
}
proc is_inverter {master} {
    return [regexp {__(clk)?inv(lp)?_[0-9]+$} $master]
}
proc is_lockup {master} {
    return [regexp {__dlxtn_[0-9]+$} $master]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns the root mux and the nearest clock gate (or the root) behind a clock pin, or an empty list.
proc clock_trace {iterm} {
    set source {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set output [driver $net]] eq "NULL"} {
            return {}
        }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $::clock_roots [$inst getName]]} {
            if {$source eq ""} {
                set source [$inst getName]
            }
            return [list [dict get $::clock_roots [$inst getName]] $source]
        } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
            if {$source eq ""} {
                set source [$inst getName]
            }
            set iterm [$inst findITerm CLK]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

# Chain loads reached from a net through buffers and inverters: scan flop SCD pins, lockup D pins
# and scan_out ports, each with the parity of the inverters on the way.
proc chain_loads {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$port getName]]} {
                lappend loads [list port $port $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads [list flop $inst $inverted]
            } elseif {$pin eq "D" && [is_lockup $master]} {
                lappend loads [list lockup $inst $inverted]
            } elseif {[is_buffer $master] || [is_inverter $master]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inverted ^ [is_inverter $master]}]
                }
            }
        }
    }
    return $loads
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZERS
# A first stage takes a reset port on D, and a second stage takes a first stage's Q on D, both
# possibly through buffers.
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer [[$inst getMaster] getName]]} {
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
    foreach iterm [buffered_loads [$port getNet]] {
        if {[[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set first [$iterm getInst]
        lappend synchronizers $first
        foreach load [buffered_loads [[$first findITerm Q] getNet]] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend synchronizers [$load getInst]
            }
        }
    }
}

# FLOPS AND SCAN ENABLE
proc enabled_by {iterm port_name} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach port [$net getBTerms] {
            if {[$port getName] eq $port_name} {
                return 1
            }
        }
        set output [driver $net]
        if {$output eq "NULL" || ![is_buffer [[[$output getInst] getMaster] getName]]} {
            return 0
        }
        set iterm [[$output getInst] findITerm A]
    }
    return 0
}

set scan_flops [dict create]
set enabled [dict create]
set unenabled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} [$master getName]]} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
        if {$inst ni $synchronizers} {
            fail "[$inst getName] ([$master getName]) is neither a scan flop nor a reset synchronizer stage"
        }
        continue
    }
    dict set scan_flops [$inst getName] 0
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || ![dict exists $enabled $net]} {
        dict set enabled $net [enabled_by $enable scan_en]
    }
    if {![dict get $enabled $net]} {
        lappend unenabled [$inst getName]
    }
}
if {[llength $unenabled]} {
    fail "[llength $unenabled] scan flops take SCE from elsewhere than scan_en, for example [lindex $unenabled 0]"
}

# CHAINS
set traced [dict create]
set chain_count 0
set core_lengths {}
set axi_lengths {}
set latch_total 0
set scan_in_ports [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$port getName]] ? [$port getName] : [continue]}
}]]
puts [format "%-6s %-9s %6s %8s %10s %12s" chain domain flops lockups "hops (um)" "longest (um)"]
foreach port_name $scan_in_ports {
    regexp {\[([0-9]+)\]} $port_name -> chain
    set net [[$block findBTerm $port_name] getNet]
    set domains {}
    set flops 0
    set latches 0
    set wire 0
    set longest 0
    set last_source {}
    set after_lockup 0
    set last_inst NULL
    set end {}
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set from [expr {$last_inst eq "NULL" ? $port_name : [$last_inst getName]}]
            fail "chain $chain: $from feeds [llength $loads] chain loads"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$inverted} {
            fail "chain $chain inverts after [expr {$last_inst eq "NULL" ? $port_name : [$last_inst getName]}]"
        }
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$last_inst ne "NULL"} {
            lassign [location $last_inst] x0 y0
            lassign [location $object] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr wire $hop
            set longest [expr {max($longest, $hop)}]
        }
        set last_inst $object
        set clock_net [[$object findITerm [expr {$kind eq "lockup" ? "GATE_N" : "CLK"}]] getNet]
        if {$clock_net eq "NULL"} {
            set trace {}
        } elseif {[dict exists $traced $clock_net]} {
            set trace [dict get $traced $clock_net]
        } else {
            set trace [clock_trace [$object findITerm [expr {$kind eq "lockup" ? "GATE_N" : "CLK"}]]]
            dict set traced $clock_net $trace
        }
        if {$trace eq ""} {
            fail "chain $chain: the clock of [$object getName] can't be traced to a root clock mux"
            set trace {none none}
        }
        lassign $trace root source
        if {$root ni $domains} {
            lappend domains $root
        }
        if {$kind eq "lockup"} {
            incr latches
            if {$source ne $last_source} {
                fail "chain $chain: lockup [$object getName] is not clocked from its launching flop's source"
            }
            set after_lockup 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {![dict exists $scan_flops $name]} {
            fail "chain $chain: [$object getName] is on a chain but is not a scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            fail "chain $chain: [$object getName] is reached a second time"
            break
        }
        if {$last_source ne "" && $source ne $last_source && !$after_lockup} {
            fail "chain $chain: [$object getName] is clocked from $source, its predecessor from $last_source, with no lockup between"
        }
        if {$object in $synchronizers} {
            fail "chain $chain: synchronizer stage [$object getName] is on the chain"
        }
        dict set scan_flops $name 1
        incr flops
        set last_source $source
        set after_lockup 0
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [expr {$end eq "" ? "no port" : $end}], not scan_out\[$chain\]"
    }
    if {[llength $domains] != 1} {
        fail "chain $chain mixes clock domains: [join $domains {, }]"
    }
    set domain [lindex $domains 0]
    if {$domain eq "core_clk"} {
        lappend core_lengths $flops
    } elseif {$domain eq "axi_clk"} {
        lappend axi_lengths $flops
    }
    incr latch_total $latches
    incr chain_count
    puts [format "%-6s %-9s %6d %8d %10.0f %12.0f" $chain [join $domains ,] $flops $latches \
        [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}

# SUMMARY
if {$chain_count != $core_chains + $axi_chains} {
    fail "$chain_count chains, where the design has [expr {$core_chains + $axi_chains}]"
}
if {[llength $core_lengths] != $core_chains} {
    fail "[llength $core_lengths] core_clk chains, where the design has $core_chains"
}
if {[llength $axi_lengths] != $axi_chains} {
    fail "[llength $axi_lengths] axi_clk chains, where the design has $axi_chains"
}
if {[llength $core_lengths]} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    if {$longest - $shortest > $length_tolerance * $longest} {
        fail "core_clk chains hold $shortest to $longest flops, more than [expr {100 * $length_tolerance}]% apart"
    }
}
set missing [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]
if {[llength $missing]} {
    fail "[llength $missing] scan flops are on no chain, for example [lindex $missing 0]"
}
puts "[dict size $scan_flops] scan flops, $latch_total lockup latches, [llength $synchronizers] synchronizer flops"

if {$failures} {
    puts "CHECK CHAINS FAIL: $failures failures"
    exit 1
}
puts "CHECK CHAINS PASS"
