# CLOCKS
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name axi_clk -period 24.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# MODE
# Functional mode: both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_clk is held low, and the clock muxes deselect it anyway.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays are derated for the corner being timed.
# A flow session holds the slow and fast corners together and takes the wider of the two.
set sram_role flow
if {[info exists ::SIGNOFF_ROLE]} {
    set sram_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
}
switch $sram_role {
    slow    { set sram_derate {0.90 1.25} }
    fast    { set sram_derate {0.80 1.10} }
    typical { set sram_derate {0.90 1.10} }
    default { set sram_derate {0.80 1.25} }
}
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early [lindex $sram_derate 0] $sram_cells
set_timing_derate -cell_delay -late [lindex $sram_derate 1] $sram_cells

# SLEW
# Cells keep their Liberty limit. The SRAM address and mask pins carry 0.04 ns in their Liberty, which no
# cell can drive, so they are held to this limit by sign-off and to the macro's default of 0.5 ns by
# scripts/macro_pin_slew.tcl.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# SAMPLES
set core_outside [at_mean_arrival core_clk]
set sample_ports [get_ports {sample_valid sample_frame sample_data[*]}]
set_input_delay {*}$core_outside -max 4.8 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# FITS
set fit_ports [get_ports {fit_valid fit_offset[*] fit_spacing[*]}]
set_output_delay {*}$core_outside -max 6.0 $fit_ports
set_output_delay {*}$core_outside -min 0.0 $fit_ports

# AXI4-LITE SLAVE
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 10.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 10.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN CHAINS
# Idle in functional mode, and timed on core_clk so that no port is left without a delay.
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 6.0 $chain_inputs
set_input_delay {*}$core_outside -min 0.0 $chain_inputs
set chain_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 6.0 $chain_outputs
set_output_delay {*}$core_outside -min 0.0 $chain_outputs

# RESETS
# Each reset starts from its own domain's edge.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set reset_first_stages [get_pins -of_objects [get_cells -hierarchical *stage1_n*] -filter "direction == input && lib_pin_name == D"]
# The resets are asynchronous, so the wire into the first synchronizer stages is bounded by half a core_clk period
# in place of the cycle. Paths through a synchronizer's scan bypass mux keep the cycle, since the timer keeps the
# mux's bypass arc with scan_mode at 0.
set_max_delay -ignore_clock_latency -from $reset_ports -to $reset_first_stages 6.0
# The second synchronizer stage absorbs any hold miss of the asynchronous reset at the first stage.
set_false_path -hold -from $reset_ports
