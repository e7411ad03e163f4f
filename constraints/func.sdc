# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Controllers pass the functional clocks and the resets are synchronized
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The chip ties scan_clk low outside test, so the shift gates see no clock
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_axi is edge-aligned with clk_core at the pins, so the two are timed as
# one family and every path between them gets one clk_core period.
create_clock -name clk_core -period 8.928  -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928  -waveform {0 4.464} [get_ports clk_pb]
create_clock -name clk_axi  -period 17.856 -waveform {0 8.928} [get_ports clk_axi]

source $constraints/margins.sdc
source $constraints/electrical.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source $constraints/stream_ports.sdc

# Control port, west edge
set outside [at_mean_arrival clk_axi]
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
