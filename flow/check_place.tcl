set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_PLACE_ODB)]} {
    set odb $::env(CHECK_PLACE_ODB)
}
read_db $odb
set block [ord::get_db_block]

# CONSTRAINTS
# Every warning raised while the committed SDC is read counts, since a name that matches nothing only warns.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_counted $id $message
}
read_sdc $::env(FUNC_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
foreach warning $::sdc_warnings {
    fail "SDC: $warning"
}

if {![check_setup -verbose]} {
    fail "check_setup reports unclocked registers, unconstrained endpoints or ports without delays"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 7} {
    fail "[llength $macros] macros placed, where the design has 7"
}

if {[catch {check_placement -verbose} result]} {
    fail "check_placement: $result"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail "check_power_grid -net $net: $result"
    }
}

if {[llength $failures]} {
    puts "CHECK PLACE FAIL: [llength $failures] failures"
    exit 1
}
puts "CHECK PLACE PASS"
