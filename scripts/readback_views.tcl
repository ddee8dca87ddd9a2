set out $::env(HANDOFF_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures {}

# Each view is read with the log captured, and any warning or error fails it.
proc read_view {label command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
        lappend ::failures "$label: $line"
    } elseif {$failed} {
        lappend ::failures "$label: $message"
    }
    return [expr {!$failed}]
}

# ABSTRACT
read_lef $::env(TECH_LEF)
set lef_pins {}
if {[read_view LEF [list read_lef $out/chitina_dcs.lef]]} {
    set master [[ord::get_db] findMaster chitina_dcs]
    if {$master eq "NULL" || ![$master isBlock]} {
        lappend failures "LEF: no block macro chitina_dcs"
    } else {
        foreach mterm [$master getMTerms] {
            lappend lef_pins [$mterm getName]
        }
        puts "LEF: macro chitina_dcs [$master getWidth] x [$master getHeight] DBU, [llength $lef_pins] pins"
    }
}

# TIMING MODELS
foreach corner $corners {
    if {![read_view "Liberty $corner" [list read_liberty $out/chitina_dcs_$corner.lib]]} {
        continue
    }
    set cell [get_lib_cells -quiet chitina_dcs_$corner/chitina_dcs]
    if {$cell eq ""} {
        lappend failures "Liberty $corner: no cell chitina_dcs in library chitina_dcs_$corner"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet chitina_dcs_$corner/chitina_dcs/*] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
        }
    }
    puts "Liberty $corner: cell chitina_dcs, [llength $lib_pins] pins"
    if {[llength $lef_pins] && [lsort $lib_pins] ne [lsort $lef_pins]} {
        lappend failures "Liberty $corner: pins differ from the LEF's"
    }
}

if {[llength $failures]} {
    utl::error FLW 960 "Hand-off views that failed to read:\n[join $failures \n]"
}
puts "Hand-off LEF and Liberty read back."
