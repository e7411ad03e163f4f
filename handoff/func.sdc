# ============================================================================
# func.sdc  Functional mode at the chip top around rubythroat_bsc
# ============================================================================

set bsc_mode func

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_axi comes from the same PLL as clk_core at half its rate, with rising
# edges aligned at the block's pins. clk_pb comes from the protection
# converter and is asynchronous to both.
create_clock -name clk_core -period 8.928  -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928  -waveform {0 4.464} [get_ports clk_pb]
create_clock -name clk_axi  -period 17.856 -waveform {0 8.928} [get_ports clk_axi]
set_propagated_clock [all_clocks]

# No clock group is set for clk_pb. The block bounds its crossings by path
# delays on its own instances, which a group would cut as false paths.

source [file join [file dirname [info script]] context.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is tied low outside test
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

bsc_input_budget  clk_pb   3.6 [get_ports {pb_data[*] pb_valid}]
bsc_input_budget  clk_core 3.6 [get_ports {wk_data[*] wk_frame wk_valid snap_data[*] snap_channel[*] snap_last snap_valid fec_ready}]
bsc_output_budget clk_core 3.6 [get_ports {wk_ready snap_ready fec_data[*] fec_start fec_valid}]
bsc_input_budget  clk_axi  8.0 [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
bsc_output_budget clk_axi  8.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

# ----------------------------------------------------------------------------
# Asynchronous and static pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] static_pins.sdc]

# ----------------------------------------------------------------------------
# Crossings inside the block
# ----------------------------------------------------------------------------

if {$bsc_flat} {
    source [file join [file dirname [info script]] crossings.sdc]
}
