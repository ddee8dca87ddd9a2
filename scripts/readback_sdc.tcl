set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $out/chitina_dcs.v
link_design chitina_dcs

# CONSTRAINTS
# A pattern that matches nothing is only a warning in OpenSTA, so the log of the read is captured and any
# warning fails it.
sta::redirect_string_begin
set failed [catch {read_sdc $out/chitina_dcs_$mode.sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    puts $message
    exit 1
}
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    puts "Error: the $mode SDC reads with a warning"
    exit 1
}

# COMPLETENESS
# A file cut at a line boundary still reads, so every port must keep its delay and every endpoint a check.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
puts -nonewline $text
if {[string trim $text] ne ""} {
    puts "Error: the $mode SDC leaves ports or endpoints unconstrained"
    exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "Hand-off $mode SDC read back: clocks $clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs."
