# ============================================================================
# capture.sdc  At-speed capture mode at the chip top around rubythroat_bsc
# ============================================================================

set bsc_mode capture

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each clock controller passes one or two pulses of its functional clock,
# and the clk_axi registers capture on scan_clk. The test controller places
# the scan_clk capture edge after the last functional pulse.
create_clock -name clk_core -period 8.928 -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928 -waveform {0 4.464} [get_ports clk_pb]
create_clock -name scan_clk -period 40.0  -waveform {0 20.0}  [get_ports scan_clk]
set_propagated_clock [all_clocks]

# No clock group is set for clk_pb. The block bounds its crossings by path
# delays on its own instances, which a group would cut as false paths.

source [file join [file dirname [info script]] context.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$bsc_flat} {
    # Both shift gates have their enable low, so they pass no scan_clk pulse
    set_case_analysis 0 [bsc_pins {u_core_clock.u_shift_gate.u_cell/GCLK u_pb_clock.u_shift_gate.u_cell/GCLK}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

bsc_input_budget  clk_pb   3.6 [get_ports {pb_data[*] pb_valid}]
bsc_input_budget  clk_core 3.6 [get_ports {wk_data[*] wk_frame wk_valid snap_data[*] snap_channel[*] snap_last snap_valid fec_ready}]
bsc_output_budget clk_core 3.6 [get_ports {wk_ready snap_ready fec_data[*] fec_start fec_valid}]

# The control port runs on scan_clk with the register file, at its
# functional budget
bsc_input_budget  scan_clk 8.0 [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
bsc_output_budget scan_clk 8.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

# ----------------------------------------------------------------------------
# Asynchronous and static pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] static_pins.sdc]

# ----------------------------------------------------------------------------
# Crossings inside the block
# ----------------------------------------------------------------------------

if {$bsc_flat} {
    source [file join [file dirname [info script]] crossings.sdc]

    # In capture the clk_axi registers run on scan_clk while clk_core takes
    # its pulses, so the paths between them are bounded like crossings
    set axi_registers  [bsc_pins {u_axi_regs.*/CLK u_axi_core_transfer.phase_toggle*/CLK} -filter "is_register_clock"]
    set core_registers [bsc_pins {u_core_domain.*/CLK u_axi_core_transfer.axi_events*/CLK} -filter "is_register_clock"]

    set_max_delay -ignore_clock_latency 8.928 -from $axi_registers -to [get_clocks clk_core]
    set_false_path -hold -from $axi_registers -to [get_clocks clk_core]  ;# capture-only crossing
    set_max_delay -ignore_clock_latency 8.928 -from $core_registers -to [get_clocks scan_clk]
    set_false_path -hold -from $core_registers -to [get_clocks scan_clk]  ;# capture-only crossing
}
