set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 920 "No macro matches $pattern."
}

set ::pin_group_ports {}
proc pin_group {patterns region} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getName] in $::pin_group_ports} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 921 "No port matches $patterns."
    }
    lappend ::pin_group_ports {*}$names
    set_io_pin_constraint -pin_names $names -region $region
}

set bins [macro_box *u_rotacc*u_bins*u_macro]
set accum_i [macro_box *u_rotacc*u_accum_i*u_macro]
set south_top [um [[macro_box *u_window*u_table*u_macro] yMax]]
set band_bottom [expr {$south_top + $::env(MACRO_HALO_UM)}]
set band_top [expr {[um [$bins yMin]] - $::env(MACRO_HALO_UM)}]

# CLOCKS AND RESETS
# Above the channel between the bins and accum_i, so that both trunks drop straight into the logic band.
set clock_x [expr {([um [$bins xMax]] + [um [$accum_i xMin]]) / 2}]
pin_group {core_clk axi_clk scan_clk core_rst_n axi_rst_n} top:[expr {$clock_x - 20}]-[expr {$clock_x + 20}]

# AXI4-LITE SLAVE
# West of the north macro row, the nearest free stretch of the north edge to the host.
pin_group {s_axi_*} top:[um [$core xMin]]-[expr {[um [$bins xMin]] - 20}]

# SAMPLES AND FITS
pin_group {sample_*} left:$band_bottom-$band_top
pin_group {fit_*} right:$band_bottom-$band_top

# SCAN
# scan_clk has already joined the clock pins.
pin_group {scan_*} bottom:*

foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $::pin_group_ports} {
        utl::error FLW 922 "Port [$port getName] belongs to no pin group."
    }
}
