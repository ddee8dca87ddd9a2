# The scan enable tile buffers, held through global placement, are released for sizing.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tile_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
