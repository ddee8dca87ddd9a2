read_db $::env(RESULTS_DIR)/1_synth.odb

set units {u_window u_fft u_line u_fit u_rotacc u_host}
foreach unit [concat $units rest] {
    set cells($unit) 0
    set area($unit) 0.0
}
set macros 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set unit rest
    regexp {^\\?(u_[A-Za-z0-9_]+?)[./]} [$inst getName] -> unit
    if {$unit ni $units} {
        set unit rest
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total 0
set total_area 0.0
puts [format "%-10s %8s %12s" unit cells area_um2]
foreach unit [concat $units rest] {
    puts [format "%-10s %8d %12.0f" $unit $cells($unit) $area($unit)]
    incr total $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts [format "%-10s %8d %12.0f" total $total $total_area]
puts "macros: $macros, FFT_WIDTH: $::env(FFT_WIDTH)"
