# ============================================================================
# shift.sdc  Scan shift mode at the chip top around rubythroat_bsc
# ============================================================================

set bsc_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every chain shifts on scan_clk from the test controller. The functional
# clocks keep running and reach only the capture sequencers of the block's
# two clock controllers.
create_clock -name scan_clk -period 40.0  -waveform {0 20.0}  [get_ports scan_clk]
create_clock -name clk_core -period 8.928 -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928 -waveform {0 4.464} [get_ports clk_pb]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] context.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
if {$bsc_flat} {
    # scan_en clears each capture sequencer, so its functional gate passes no pulse
    set_case_analysis 0 [bsc_pins {u_core_clock.u_functional_gate.u_cell/GCLK u_pb_clock.u_functional_gate.u_cell/GCLK}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives and strobes every data and scan port on scan_clk, with a
# quarter of the scan period outside the block
bsc_input_budget  scan_clk 10.0 [get_ports {pb_data[*] pb_valid wk_data[*] wk_frame wk_valid snap_data[*] snap_channel[*] snap_last snap_valid fec_ready s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[*] scan_en}]
bsc_output_budget scan_clk 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous and static pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] static_pins.sdc]
