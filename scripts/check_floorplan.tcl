set target_utilization 46.0
set utilization_tolerance 3.0
set target_aspect 1.5
set aspect_tolerance 0.03
set port_channel 100.0
set macro_channel 120.0
set channel_tolerance 10.0
set halo 10.0
set host_corner_width 600.0
set flush_tolerance 1.0
set south_row {*u_window*u_table*u_macro *u_fft*u_delay256*u_macro *u_fft*u_delay128*u_macro *u_fft*u_twiddle*u_macro}
set north_row {*u_rotacc*u_bins*u_macro *u_rotacc*u_accum_i*u_macro *u_rotacc*u_accum_q*u_macro}

set failures 0
proc judge {passed message} {
    if {$passed} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    set odb $::env(CHECK_FLOORPLAN_ODB)
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# FLOW SETTINGS
judge [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), against met1 to met4"
judge [expr {$::env(MACRO_HALO_UM) == $halo}] "flow halo $::env(MACRO_HALO_UM) um, against $halo"
set configured_aspect [expr {double($::env(CORE_WIDTH_UM)) / $::env(CORE_HEIGHT_UM)}]
judge [expr {abs($configured_aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "configured core %s x %s um, aspect %.3f" $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM) $configured_aspect]

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), against %.0f%%" $utilization $cell_area $macro_area $target_utilization]

# MACRO ROWS
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        judge 0 "$pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc check_row {name patterns orient edge} {
    global core macro_channel port_channel channel_tolerance
    set previous {}
    foreach pattern $patterns {
        set inst [find_macro $pattern]
        if {$inst eq ""} {
            return
        }
        set box [$inst getBBox]
        judge [expr {[$inst getOrient] eq $orient}] "[$inst getName] faces [$inst getOrient], against $orient"
        if {$edge eq "south"} {
            set channel [um [expr {[$box yMin] - [$core yMin]}]]
        } else {
            set channel [um [expr {[$core yMax] - [$box yMax]}]]
        }
        judge [expr {abs($channel - $port_channel) <= $channel_tolerance}] \
            [format "%s is %.1f um from the %s core edge" [$inst getName] $channel $edge]
        set top_offset [expr {fmod([um [$box yMax]] - 0.8 + 0.005, 6.9)}]
        judge [expr {$top_offset < 0.01}] [format "%s top edge at %.3f um" [$inst getName] [um [$box yMax]]]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            judge [expr {abs($gap - $macro_channel) <= $channel_tolerance}] \
                [format "%s row: %.1f um between %s and %s" $name $gap [$previous getName] [$inst getName]]
        }
        set previous $inst
    }
}

check_row south $south_row R0 south
check_row north $north_row MX north
set bins [find_macro [lindex $north_row 0]]
set north_left [um [expr {[[$bins getBBox] xMin] - [$core xMin]}]]
judge [expr {$north_left >= $host_corner_width}] \
    [format "north row leaves %.1f um for the host corner, against at least %.0f" $north_left $host_corner_width]
set north_gap [um [expr {[$core xMax] - [[[find_macro [lindex $north_row end]] getBBox] xMax]}]]
judge [expr {abs($north_gap) <= $flush_tolerance}] [format "north row ends %.2f um from the east core edge" $north_gap]

# HALOS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set x_min [expr {[$box xMin] - round($halo * $dbu)}]
    set y_min [expr {[$box yMin] - round($halo * $dbu)}]
    set x_max [expr {[$box xMax] + round($halo * $dbu)}]
    set y_max [expr {[$box yMax] + round($halo * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x_max && [$cell xMax] > $x_min && [$cell yMin] < $y_max && [$cell yMax] > $y_min} {
            lappend intruders [$inst getName]
        }
    }
    judge [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of [$macro getName] [lrange $intruders 0 2]"
}

set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}
foreach row [list $south_row $north_row] {
    for {set i 1} {$i < [llength $row]} {incr i} {
        set left [[find_macro [lindex $row [expr {$i - 1}]]] getBBox]
        set right [[find_macro [lindex $row $i]] getBBox]
        set covered 0
        foreach box $soft_blockages {
            if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin]
                && [$box yMin] <= max([$left yMin], [$right yMin]) && [$box yMax] >= min([$left yMax], [$right yMax])} {
                set covered 1
            }
        }
        judge $covered "soft blockage over the channel after [lindex $row [expr {$i - 1}]]"
    }
}

# PIN SIDES
set die [$block getDieArea]
proc pin_side {port} {
    global die
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return unplaced
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

set accum_i [find_macro [lindex $north_row 1]]
set clock_x [um [expr {([[$bins getBBox] xMax] + [[$accum_i getBBox] xMin]) / 2}]]
set band_bottom [um [[[find_macro [lindex $south_row 0]] getBBox] yMax]]
set band_top [um [[$bins getBBox] yMin]]
set groups [list \
    {core_clk axi_clk scan_clk core_rst_n axi_rst_n} north [expr {$clock_x - 60}] [expr {$clock_x + 60}] \
    {s_axi_*} north [um [$core xMin]] [um [[$bins getBBox] xMin]] \
    {sample_*} west $band_bottom $band_top \
    {fit_*} east $band_bottom $band_top \
    {scan_mode scan_en scan_in* scan_out*} south [um [$die xMin]] [um [$die xMax]]]
foreach {patterns side low high} $groups {
    set misplaced {}
    set count 0
    foreach port [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set actual [pin_side $port]
        if {$actual eq $side} {
            set position [um [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
            if {$position < $low || $position > $high} {
                set actual [format "%s at %.1f" $side $position]
            }
        }
        if {$actual ne $side} {
            lappend misplaced "[$port getName] ($actual)"
        }
    }
    judge [expr {$count > 0 && [llength $misplaced] == 0}] \
        [format "%d ports %s on the %s edge within %.0f to %.0f um %s" $count $patterns $side $low $high [lrange $misplaced 0 3]]
}

# PIN LAYERS
set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high_pins [$port getName]
            }
        }
    }
}
judge [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $::env(MAX_ROUTING_LAYER) [lrange $high_pins 0 3]"

if {$failures} {
    puts "CHECK FLOORPLAN FAIL: $failures failures in $odb"
    exit 1
}
puts "CHECK FLOORPLAN PASS: $odb"
