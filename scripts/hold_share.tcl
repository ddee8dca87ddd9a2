set share_limit 0.08

proc fail {message} {
    puts "hold-share: FAIL: $message"
    exit 1
}

# INPUTS
if {![info exists ::env(HOLD_SHARE_ODB)] || $::env(HOLD_SHARE_ODB) eq ""} {
    fail "HOLD_SHARE_ODB names no database"
}
set odb $::env(HOLD_SHARE_ODB)
if {![file isfile $odb]} {
    fail "missing $odb"
}
set metric_files {}
if {[info exists ::env(HOLD_SHARE_METRICS)]} {
    set metric_files $::env(HOLD_SHARE_METRICS)
}
foreach metric_file $metric_files {
    if {![file isfile $metric_file]} {
        fail "missing $metric_file"
    }
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# AREAS
# repair_timing -hold names each buffer it inserts hold<N>, under the path of its parent in a
# hierarchical design, and a later resize keeps the name.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
            || [string match ENDCAP* [$master getType]] || [string match *decap* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$unplaced > 0} {
    fail "$unplaced standard cells are not placed in $odb"
}
if {$cell_count == 0} {
    fail "no placed standard cells in $odb"
}

# FLOW METRICS
# The flow records how many hold buffers each repair inserted. Buffers counted there but none found
# by name means the naming has changed, and the share would read zero.
set reported 0
foreach metric_file $metric_files {
    set file [open $metric_file]
    set text [read $file]
    close $file
    foreach {match count} [regexp -all -inline {"[a-z_]*design__instance__count__hold_buffer":\s*([0-9]+)} $text] {
        incr reported $count
    }
}
if {$reported > 0 && $hold_count == 0} {
    fail "the flow reports $reported hold buffers, but no instance is named hold<N>"
}

# VERDICT
set share [expr {$hold_area / $cell_area}]
set verdict [expr {$share <= $share_limit ? "PASS" : "FAIL"}]
set source [expr {[llength $metric_files] ? "$reported reported by the flow" : "no flow metrics given"}]
puts [format "hold-share: %s: %d hold buffers, %.1f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%), %s, %s" \
    $verdict $hold_count $hold_area [expr {100.0 * $share}] $cell_area [expr {100.0 * $share_limit}] $source [file tail $odb]]
if {$verdict ne "PASS"} {
    exit 1
}
