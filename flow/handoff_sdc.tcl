# The hand-off SDC of each mode is resolved at ss, where the port budgets bind, on the slow SPEF written by
# the slow hand-off session.
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out/chitina_dcs_ss_100C_1v60.spef

# RESOLVED CONSTRAINTS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts [format "%s: mean arrival %.3f ns, port delays from %s" $clock [mean_clock_arrival $clock] $pin]
}
set sdc $out/chitina_dcs_$mode.sdc
write_sdc -no_timestamp $sdc.part

# SKEW SCHEDULE
# The schedule is carried as comments, because the offsets are built into the tree and the propagated
# clocks already time them.
set schedule_file $::env(PROJECT_DIR)/constraints/skew_schedule.tcl
source $schedule_file
set schedule_lines {}
set stream [open $schedule_file]
foreach line [split [read $stream] \n] {
    if {[string match #* $line]} {
        lappend schedule_lines $line
    }
}
close $stream
foreach entry $skew_schedule {
    lappend schedule_lines [format "# %s: %+.3f ns at %s" [dict get $entry name] [dict get $entry offset_ns] [dict get $entry pins]]
    dict for {key value} $entry {
        if {$key ni {name offset_ns pins}} {
            lappend schedule_lines "#   $key: $value"
        }
    }
}
if {![llength $skew_schedule]} {
    lappend schedule_lines "# Scheduled offsets: none."
}

# HEADER AND ASSEMBLY
set stream [open $sdc.part]
set body [read $stream]
close $stream
set stream [open $sdc w]
puts $stream "# Mode $mode, resolved at ss_100C_1v60 on the routed netlist with its max-RC SPEF and propagated clocks."
puts $stream "# Port delays count from the register clock pin nearest the mean arrival of their clock at ss"
puts $stream "# (-reference_pin), so they follow the tree at every corner when the netlist and its SPEF are timed."
puts $stream "# The SRAM derates are those of ss (0.90 early, 1.25 late). At tt they are 0.90 and 1.10, and at ff 0.80 and 1.10."
puts $stream "# Every other value holds at every corner."
puts $stream ""
puts -nonewline $stream $body
puts $stream ""
puts $stream "###############################################################################"
puts $stream "# Skew schedule"
puts $stream "###############################################################################"
puts $stream [join $schedule_lines \n]
close $stream
file delete $sdc.part
