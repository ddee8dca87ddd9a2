set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "integration_figures: FAIL $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} {
        fail "$what $path is missing"
    }
    return $path
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

# Most frequent spacing between sorted centres, in um.
proc pitch {centres} {
    set centres [lsort -real -unique $centres]
    if {[llength $centres] < 2} {
        return 0.0
    }
    set counts {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        dict incr counts [format %.3f [expr {$high - $low}]]
    }
    set best 0.0
    set most 0
    dict for {step count} $counts {
        if {$count > $most} {
            set best $step
            set most $count
        }
    }
    return $best
}

# INPUTS
foreach name {INTEGRATION_RESULTS INTEGRATION_SIGNOFF INTEGRATION_CORNER INTEGRATION_MODE PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
switch $::env(INTEGRATION_CORNER) {
    ss { set corner ss_100C_1v60; set role slow }
    tt { set corner tt_025C_1v80; set role typical }
    ff { set corner ff_n40C_1v95; set role fast }
    default { fail "INTEGRATION_CORNER=$::env(INTEGRATION_CORNER) is none of ss, tt, ff" }
}
switch $::env(INTEGRATION_MODE) {
    func { set clocks {core_clk axi_clk} }
    shift { set clocks {scan_clk} }
    default { fail "INTEGRATION_MODE=$::env(INTEGRATION_MODE) is neither func nor shift" }
}
set mode $::env(INTEGRATION_MODE)
set odb [need_file $::env(INTEGRATION_RESULTS)/6_final.odb "final database"]
set spef [need_file $::env(INTEGRATION_SIGNOFF)/parasitics/$corner.spef "sign-off parasitics"]
set sdc [need_file $project/constraints/$mode.sdc "$mode SDC"]
set libs [list [need_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib "cell Liberty"]]
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    lappend libs [need_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib "SRAM Liberty"]
}
puts "integration_figures: database $odb"
puts "integration_figures: parasitics $spef"
puts "integration_figures: mode $mode, corner $corner"

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr macros [[$inst getMaster] getName]
    }
}
if {![dict size $macros]} {
    fail "no macros found"
}
dict for {master count} $macros {
    puts "macro $master $count"
}

# SIGNAL PINS
# Each row is a bus, or the part of one, that shares a side and a layer.
set groups {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set shapes 0
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} {
                set side north
                set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
                set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
                set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
                set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                fail "port $name has a $layer shape off the die edge"
            }
            dict lappend groups [list $bus $side $layer] [list $name $along]
        }
    }
    if {!$shapes} {
        fail "port $name has no pin shape"
    }
}
if {![dict size $groups]} {
    fail "no signal pins found"
}
set rows {}
dict for {key members} $groups {
    lassign $key bus side layer
    set names [lsort -unique [lmap member $members {lindex $member 0}]]
    lassign [summary [lmap member $members {lindex $member 1}]] low mean high
    lappend rows [list $side $low $bus [llength $names] $layer $high]
}
puts "integration_figures: signal pins (bus, bits, side, layer, from and to along the edge in um)"
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side low bus bits layer high
    puts [format "pin %-16s %3d %-6s %-5s %9.2f %9.2f" $bus $bits $side $layer $low $high]
}

# SUPPLY PINS AND STRAPS
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "supply net $supply is missing"
    }
    set pin_shapes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set width [um [expr {min([$box getDX], [$box getDY])}]]
                set horizontal [expr {[$box getDX] >= [$box getDY]}]
                set centre [um [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
                dict lappend pin_shapes [list [[$box getTechLayer] getName] $width $horizontal] $centre
                set start [um [expr {$horizontal ? [$box xMin] : [$box yMin]}]]
                set end [um [expr {$horizontal ? [$box xMax] : [$box yMax]}]]
                lappend spans($supply) $start $end
            }
        }
    }
    if {![dict size $pin_shapes]} {
        fail "supply net $supply has no pin shape"
    }
    dict for {key centres} $pin_shapes {
        lassign $key layer width horizontal
        puts [format "supply_pin %s %s %s width %.2f, %d shapes, pitch %.2f, centres %.2f to %.2f, running %.2f to %.2f" \
            $supply $layer [expr {$horizontal ? "horizontal" : "vertical"}] $width [llength $centres] [pitch $centres] \
            [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres] \
            [tcl::mathfunc::min {*}$spans($supply)] [tcl::mathfunc::max {*}$spans($supply)]]
    }

    set straps {}
    set lengths {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * min([$box getDX], [$box getDY])} {
                continue
            }
            set horizontal [expr {[$box getDX] >= [$box getDY]}]
            set width [um [expr {min([$box getDX], [$box getDY])}]]
            set centre [um [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
            set length [um [expr {max([$box getDX], [$box getDY])}]]
            set key [list [[$box getTechLayer] getName] [format %.2f $width] $horizontal]
            dict lappend straps $key $centre
            dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0.0) + $length}]
        }
    }
    if {![dict size $straps]} {
        fail "supply net $supply has no straps"
    }
    dict for {key centres} $straps {
        lassign $key layer width horizontal
        puts [format "strap %s %s %s width %.2f, %d tracks, pitch %.2f, %.0f um in all" $supply $layer \
            [expr {$horizontal ? "horizontal" : "vertical"}] $width [llength [lsort -real -unique $centres]] \
            [pitch $centres] [dict get $lengths $key]]
    }
}

# PARASITICS AND CONSTRAINTS
# The tree builder escapes the slashes in the names it makes, and the sign-off extraction writes them plain,
# so the names are made plain here before its parasitics are read.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}
# The sign-off extraction writes its own hierarchy divider, which the reader must be told.
set divider [lindex [split [exec grep -m1 {^\*DIVIDER} $spef]] 1]
if {$divider eq ""} {
    fail "$spef names no divider"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
# Tie cell outputs and SRAM read ports left open carry no wire and stay unannotated.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "some nets of the database are only partly in $spef"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
    } else {
        fail "unannotated driver $name is not in the database"
    }
    incr unannotated
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
    incr loads [llength [lmap port [$net getBTerms] {if {[$port getIoType] ne "OUTPUT"} continue; set port}]]
    if {$loads} {
        fail "net [$net getName] has $loads loads but no parasitics in $spef"
    }
}
puts "integration_figures: parasitics cover every loaded net, $unannotated drivers without loads left out"
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
read_sdc $sdc
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "clock $name is not defined in $sdc"
    }
    if {![get_property $clock is_propagated]} {
        fail "clock $name is not propagated"
    }
}
puts "integration_figures: late rising arrivals from the clock port, derates included"

# SINKS
# Every register, latch and macro clock pin, each with its clock, late rising arrival and class.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
        continue
    }
    set found [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $found] != 1 || [lindex $found 0] ni $clocks} {
        fail "[get_full_name $pin] is reached by clocks {$found} in $mode mode"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    dict lappend sinks [list [lindex $found 0] [expr {[$master isBlock] ? "macro" : "ordinary"}]] $arrival
}

# INSERTION AND SKEW
foreach name $clocks {
    foreach class {ordinary macro} {
        if {![dict exists $sinks [list $name $class]]} {
            set arrivals($name,$class) {}
        } else {
            set arrivals($name,$class) [dict get $sinks [list $name $class]]
        }
    }
    set every [concat $arrivals($name,ordinary) $arrivals($name,macro)]
    if {![llength $arrivals($name,ordinary)]} {
        fail "$name reaches no ordinary register"
    }
    lassign [summary $every] low mean high
    puts [format "insertion %s %s %s min %.3f mean %.3f max %.3f ns over %d sinks" $name $mode $corner \
        $low $mean $high [llength $every]]
    lassign [summary $arrivals($name,ordinary)] low mean high
    set flop_mean($name) $mean
    puts [format "skew %s %s %s %.3f ns over %d registers and latches, %.3f to %.3f, mean %.3f" $name $mode $corner \
        [expr {$high - $low}] [llength $arrivals($name,ordinary)] $low $high $mean]
    if {[llength $arrivals($name,macro)]} {
        lassign [summary $arrivals($name,macro)] macro_low macro_mean macro_high
        puts [format "macro_offset %s %s %s %+.3f to %+.3f ns from the registers' mean over %d macro clock pins" \
            $name $mode $corner [expr {$macro_low - $mean}] [expr {$macro_high - $mean}] [llength $arrivals($name,macro)]]
    }
    set reference [mean_clock_arrival $name]
    if {![string is double -strict $reference] || $reference <= 0} {
        fail "$name has no mean clock arrival for its port budgets"
    }
    set pins {}
    foreach key [array names ::clock_arrival::chosen $name,*] {
        lappend pins [lindex [split $key ,] 1]
    }
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] reference pins for its port budgets"
    }
    puts [format "budget_reference %s %s %s %.3f ns at %s" $name $mode $corner $reference [lindex $pins 0]]
}
if {$mode eq "func"} {
    set ordinary [concat $arrivals(core_clk,ordinary) $arrivals(axi_clk,ordinary)]
    lassign [summary $ordinary] low mean high
    puts [format "skew both %s %s %.3f ns over %d registers and latches, means apart %+.3f (core_clk less axi_clk)" \
        $mode $corner [expr {$high - $low}] [llength $ordinary] [expr {$flop_mean(core_clk) - $flop_mean(axi_clk)}]]
}
puts "integration_figures: done"
exit 0
