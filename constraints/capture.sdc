# ============================================================================
# capture.sdc  At-speed capture mode constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Resets come straight from the pins and the clk_axi mux takes scan_clk
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The shift gates' enable (test_mode and scan_en) is low, so they pass no scan_clk pulse
set_case_analysis 0 [get_pins {u_core_clock.u_shift_gate.u_cell/GCLK u_pb_clock.u_shift_gate.u_cell/GCLK}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each controller passes one or two pulses of its functional clock, and the
# clk_axi registers capture on scan_clk.
create_clock -name clk_core -period 8.928 -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928 -waveform {0 4.464} [get_ports clk_pb]
create_clock -name scan_clk -period 40.0  -waveform {0 20.0}  [get_ports scan_clk]

source $constraints/margins.sdc
source $constraints/electrical.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source $constraints/stream_ports.sdc

# Control port, on scan_clk with the register file
set outside [at_mean_arrival scan_clk]
set control_inputs  [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay  {*}$outside -max 8.0 $control_inputs
set_input_delay  {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 8.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

source $constraints/crossings.sdc
source $constraints/async_inputs.sdc
source $constraints/scan_idle.sdc

# ----------------------------------------------------------------------------
# Capture-only crossings
# ----------------------------------------------------------------------------

# In func clk_axi and clk_core are one family. In capture the clk_axi
# registers run on scan_clk while clk_core takes its pulses, so the paths
# between them are bounded like crossings. The test protocol places the
# scan_clk capture edge after the last functional pulse.
set axi_registers  [get_pins -filter "is_register_clock" {u_axi_regs.*/CLK u_axi_core_transfer.phase_toggle*/CLK}]
set core_registers [get_pins -filter "is_register_clock" {u_core_domain.*/CLK u_axi_core_transfer.axi_events*/CLK}]

# Register file settings and strobes into the clk_core pulses
set_max_delay -ignore_clock_latency 8.928 -from $axi_registers -to [get_clocks clk_core]
set_false_path -hold -from $axi_registers -to [get_clocks clk_core]  ;# capture-only crossing

# clk_core status and events into the register file on scan_clk
set_max_delay -ignore_clock_latency 8.928 -from $core_registers -to [get_clocks scan_clk]
set_false_path -hold -from $core_registers -to [get_clocks scan_clk]  ;# capture-only crossing
