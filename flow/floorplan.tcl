source $::env(PROJECT_DIR)/flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACRO ROWS
# Both rows face port 1 to the logic band and leave a channel along the core edge for port 0.
set port_channel 100.0
set macro_channel 120.0
set halo $::env(MACRO_HALO_UM)
set south_row {*u_window*u_table*u_macro *u_fft*u_delay256*u_macro *u_fft*u_delay128*u_macro *u_fft*u_twiddle*u_macro}
set north_row {*u_rotacc*u_bins*u_macro *u_rotacc*u_accum_i*u_macro *u_rotacc*u_accum_q*u_macro}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "Macro pattern $pattern matches [llength $found] instances."
    }
    return [lindex $found 0]
}

proc row_width {patterns channel} {
    set width [expr {$channel * ([llength $patterns] - 1)}]
    foreach pattern $patterns {
        set width [expr {$width + double([[[find_macro $pattern] getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    return $width
}

# Top edges sit 0.8 um above a multiple of 6.9 um, a placement whose macro pins route cleanly.
proc aligned_top {top} {
    return [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc place_row {patterns left top orient channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set x $left
    foreach pattern $patterns {
        set inst [find_macro $pattern]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set x_dbu [expr {round($x * $dbu / $grid) * $grid}]
        set y_dbu [expr {round(($top - $height) * $dbu / $grid) * $grid}]
        $inst setOrient $orient
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus FIRM
        utl::info FLW 911 "[$inst getName] at ([expr {$x_dbu / double($dbu)}], [expr {$y_dbu / double($dbu)}]) $orient"
        set x [expr {$x + $width + $channel}]
    }
}

# The south row is centred, and its top edges align.
set south_width [row_width $south_row $macro_channel]
set south_height [expr {double([[[find_macro [lindex $south_row 0]] getMaster] getHeight]) / $dbu}]
set south_left [expr {($core_left + $core_right - $south_width) / 2}]
place_row $south_row $south_left [aligned_top [expr {$core_bottom + $port_channel + $south_height}]] R0 $macro_channel

# The north row ends flush with the east core edge, since a row under 14 um beside it would get no tap.
set north_width [row_width $north_row $macro_channel]
place_row $north_row [expr {$core_right - $north_width}] [aligned_top [expr {$core_top - $port_channel}]] MX $macro_channel

# HALOS AND CHANNELS
# Soft blockages keep logic out of the channels between macros, whose mouths otherwise overflow in routing.
# The port 0 channels along the core edges stay open, so that the port registers sit next to their pins.
set halo_dbu [expr {round($halo * $dbu)}]
foreach row [list $south_row $north_row] {
    set previous {}
    foreach pattern $row {
        set inst [find_macro $pattern]
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
        if {$previous ne ""} {
            set left [$previous getBBox]
            set right [$inst getBBox]
            set blockage [odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
                [$right xMin] [expr {max([$left yMax], [$right yMax])}]]
            $blockage setSoft
        }
        set previous $inst
    }
}
