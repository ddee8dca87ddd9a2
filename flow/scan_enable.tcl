set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set tile [expr {round(100.0 * $dbu)}]
set most_loads 32

# SCAN ENABLE TREE
# scan_en reaches every scan flop. Left as one net, the timing-driven placer re-buffers its
# thousands of pins at every iteration, so it is split here by 100 um tiles into nets of at most
# 32 pins. The buffers are held through global placement, which otherwise strips every buffer.
set tiles {}
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
}

set buffers {}
dict for {key iterms} $tiles {
    set iterms [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first $most_loads} {
        set group [lrange $iterms $first [expr {$first + $most_loads - 1}]]
        set name "scan_en_tile_[join $key _]_[expr {$first / $most_loads}]"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm X] connect $net
        set x_sum 0
        set y_sum 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
}
global_connect
foreach buffer $buffers {
    $buffer setDoNotTouch 1
}
utl::info FLW 930 "Scan enable: [llength $buffers] tile buffers for [$scan_enable getName]."
