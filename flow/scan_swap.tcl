set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives nothing, so scan flops can't be enabled"
}

proc flop_output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# SYNCHRONIZERS
# The first stage takes a reset port on D, and the second stage takes the first stage's Q.
set synchronizer_flops {}
foreach port [$block getBTerms] {
    if {![string match *rst_n [$port getName]]} {
        continue
    }
    set first_stage {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend first_stage [$iterm getInst]
        }
    }
    set second_stage {}
    foreach inst $first_stage {
        foreach iterm [[flop_output_net $inst] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend second_stage [$iterm getInst]
            }
        }
    }
    if {[llength $first_stage] == 0 || [llength $second_stage] < [llength $first_stage]} {
        utl::error FLW 902 "[$port getName]: found [llength $first_stage] first and [llength $second_stage] second synchronizer stages"
    }
    lappend synchronizer_flops {*}$first_stage {*}$second_stage
}

# SWAP
# A new scan flop takes the old one's name and nets. Its SCD loops back to its own output until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> flop]} {
        continue
    }
    if {$inst in $synchronizer_flops} {
        incr kept
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "[$inst getName]: $master_name has no scan twin"
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [flop_output_net $inst]
    odb::dbInst_destroy $inst
    incr swapped
}
utl::info FLW 904 "Scan swap: $swapped flops replaced, $kept synchronizer flops kept."
