set project [file normalize [file join [file dirname [info script]] ..]]
set insertion_limit 3.5
set skew_limit 0.6
set offset_limit 1.5
set drift_limit 0.25  ;# a scheduled offset against its listed value, since its paths were closed with that value

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

proc judge {passed line} {
    if {$passed} {
        puts "clock_report: pass $line"
    } else {
        puts "clock_report: FAIL $line"
        incr ::misses
    }
}

proc need_file {path what} {
    if {![file readable $path]} {
        fail "$what $path is missing"
    }
    return $path
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tighter limits may be given for a trial run, never looser ones.
foreach {name variable} {CLOCK_REPORT_INSERTION_NS insertion_limit CLOCK_REPORT_SKEW_NS skew_limit
    CLOCK_REPORT_OFFSET_NS offset_limit} {
    if {[info exists ::env($name)]} {
        if {!([string is double -strict $::env($name)] && $::env($name) <= [set $variable])} {
            fail "$name=$::env($name) is no number at or below [set $variable]"
        }
        set $variable $::env($name)
    }
}

# INPUTS
foreach name {CLOCK_REPORT_ODB PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [need_file $::env(CLOCK_REPORT_ODB) database]
if {[info exists ::env(CLOCK_REPORT_VIEWS)]} {
    set views $::env(CLOCK_REPORT_VIEWS)
} elseif {[info exists ::env(MACRO_VIEWS)]} {
    set views $::env(MACRO_VIEWS)
} else {
    fail "set CLOCK_REPORT_VIEWS to the folder of the run-time macro views"
}
set cell_lib [need_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib "slow Liberty"]
set macro_libs [glob -nocomplain $views/lib/sky130_sram_*.lib]
if {[llength $macro_libs] != 2} {
    fail "expected the two SRAM views in $views/lib, found [llength $macro_libs]"
}
set sdc [need_file $project/constraints/func.sdc "functional SDC"]
set schedule_file [need_file $project/constraints/skew_schedule.tcl "skew schedule"]

# DESIGN AT SS
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
source $schedule_file
# The SDC takes the SRAM derates of the slow corner and measures port budgets on the built tree.
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc $sdc
source [need_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl "RC settings"]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef [need_file $::env(CLOCK_REPORT_SPEF) SPEF]
    puts "clock_report: parasitics from $::env(CLOCK_REPORT_SPEF)"
} else {
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement (no SPEF given)"
}
puts "clock_report: arrivals are late rising edges at ss_100C_1v60 from the clock port, derates included"

foreach name {core_clk axi_clk} {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "clock $name is not defined"
    }
    if {![get_property $clock is_propagated]} {
        fail "clock $name is not propagated"
    }
}

# SINKS
# Every register and macro clock pin in functional mode, with its clock and late rising arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    set master [[[$pin instance] cell] name]
    dict set sinks [get_full_name $pin] [list [get_full_name $clocks] $arrival [string match sky130_sram_* $master] $pin]
}
if {![dict size $sinks]} {
    fail "no clock sinks found"
}

# Every sink must hang from a clock buffer, directly or behind a clock gate.
set untreed 0
dict for {name sink} $sinks {
    set driver [[[sta::sta_to_db_pin [lindex $sink 3]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        incr untreed
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        set driver [[[[$driver getInst] findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            incr untreed
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
    }
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} {
        incr untreed
    }
}
if {$untreed} {
    fail "$untreed of [dict size $sinks] sinks hang from no clock buffer, so no tree is built"
}

# SCHEDULE
# Every pattern of an entry must match a clock sink, and no sink may sit in two entries.
set scheduled {}
set members_of {}
foreach entry $skew_schedule {
    foreach key {name pins offset_ns path reason} {
        if {![dict exists $entry $key]} {
            fail "schedule entry [expr {[dict exists $entry name] ? [dict get $entry name] : $entry}] has no $key"
        }
    }
    set entry_name [dict get $entry name]
    if {[dict exists $members_of $entry_name]} {
        fail "schedule entry $entry_name is listed twice"
    }
    if {![string is double -strict [dict get $entry offset_ns]]} {
        fail "schedule entry $entry_name: offset [dict get $entry offset_ns] is no number"
    }
    set members {}
    foreach pattern [dict get $entry pins] {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            fail "schedule entry $entry_name: $pattern matches no pin"
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $sinks $name]} {
                fail "schedule entry $entry_name: $name is no clock sink"
            }
            if {[dict exists $scheduled $name]} {
                fail "schedule entry $entry_name: $name is also in [dict get $scheduled $name]"
            }
            dict set scheduled $name $entry_name
            lappend members $name
        }
    }
    dict set members_of $entry_name $members
}
puts "clock_report: [llength $skew_schedule] schedule entries over [dict size $scheduled] sinks"

# ORDINARY FLOPS
set ordinary {}
dict for {name sink} $sinks {
    lassign $sink clock arrival macro
    if {!$macro && ![dict exists $scheduled $name]} {
        lappend ordinary $arrival
    }
}
if {![llength $ordinary]} {
    fail "no ordinary flops found"
}
set ordinary_mean [mean $ordinary]
set ordinary_min [tcl::mathfunc::min {*}$ordinary]
set ordinary_max [tcl::mathfunc::max {*}$ordinary]

# INSERTION
set misses 0
set worst_name ""
set worst 0.0
dict for {name sink} $sinks {
    if {[lindex $sink 1] > $worst} {
        set worst [lindex $sink 1]
        set worst_name $name
    }
}
judge [expr {$worst <= $insertion_limit}] [format "insertion %.3f ns max over %d sinks at %s (limit %.2f)" \
    $worst [dict size $sinks] $worst_name $insertion_limit]

# SKEW
set skew [expr {$ordinary_max - $ordinary_min}]
judge [expr {$skew <= $skew_limit}] [format "skew %.3f ns over %d ordinary flops, %.3f to %.3f, mean %.3f (limit %.2f)" \
    $skew [llength $ordinary] $ordinary_min $ordinary_max $ordinary_mean $skew_limit]

# CORE AGAINST AXI
foreach name {core_clk axi_clk} {
    set arrivals($name) {}
}
dict for {name sink} $sinks {
    lassign $sink clock arrival macro
    if {!$macro && ![dict exists $scheduled $name]} {
        lappend arrivals($clock) $arrival
    }
}
foreach name {core_clk axi_clk} {
    if {![llength $arrivals($name)]} {
        fail "$name reaches no ordinary flop"
    }
    set clock_mean($name) [mean $arrivals($name)]
}
set between [expr {$clock_mean(core_clk) - $clock_mean(axi_clk)}]
judge [expr {abs($between) <= $skew_limit}] [format "core_clk mean %.3f ns over %d flops, axi_clk mean %.3f ns over %d flops, apart %.3f (limit %.2f)" \
    $clock_mean(core_clk) [llength $arrivals(core_clk)] $clock_mean(axi_clk) [llength $arrivals(axi_clk)] $between $skew_limit]

# SCHEDULED OFFSETS
foreach entry $skew_schedule {
    set listed [dict get $entry offset_ns]
    foreach name [dict get $members_of [dict get $entry name]] {
        set offset [expr {[lindex [dict get $sinks $name] 1] - $ordinary_mean}]
        set drift [expr {$offset - $listed}]
        judge [expr {abs($offset) <= $offset_limit && abs($drift) <= $drift_limit}] \
            [format "offset %s %+.3f ns, listed %+.3f in %s, off by %+.3f (limits %.2f, %.2f)" \
            $name $offset $listed [dict get $entry name] $drift $offset_limit $drift_limit]
    }
}

# UNSCHEDULED MACRO PINS
# A macro clock pin that is not listed must fall within the ordinary flops' span.
dict for {name sink} $sinks {
    lassign $sink clock arrival macro
    if {$macro && ![dict exists $scheduled $name]} {
        set offset [expr {$arrival - $ordinary_mean}]
        judge [expr {$arrival >= $ordinary_min && $arrival <= $ordinary_max}] \
            [format "macro %s %+.3f ns from the mean, not scheduled (within %+.3f to %+.3f)" \
            $name $offset [expr {$ordinary_min - $ordinary_mean}] [expr {$ordinary_max - $ordinary_mean}]]
    }
}

if {$misses} {
    puts "clock_report: $misses figures outside their limits"
    exit 1
}
puts "clock_report: every figure within its limit"
exit 0
