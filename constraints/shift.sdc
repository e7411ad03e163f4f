# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Resets come straight from the pins and the clk_axi mux takes scan_clk
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift the chain and the controllers open their shift gates
set_case_analysis 1 [get_ports scan_en]
# scan_en holds each capture sequencer clear, so its functional gate passes no pulse
set_case_analysis 0 [get_pins {u_core_clock.u_functional_gate.u_cell/GCLK u_pb_clock.u_functional_gate.u_cell/GCLK}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 -waveform {0 20.0} [get_ports scan_clk]

# The functional clocks keep running in shift and reach only the capture
# sequencers inside the two clock controllers.
create_clock -name clk_core -period 8.928 -waveform {0 4.464} [get_ports clk_core]
create_clock -name clk_pb   -period 8.928 -waveform {0 4.464} [get_ports clk_pb]

source $constraints/margins.sdc
source $constraints/electrical.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives and strobes every data and scan port on scan_clk, with
# a quarter of the scan period outside the block.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set tester_inputs  [get_ports {pb_data[*] pb_valid wk_data[*] wk_frame wk_valid snap_data[*] snap_channel[*] snap_last snap_valid fec_ready s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[*] scan_en}]
set tester_outputs [all_outputs]
set_input_delay  {*}$outside -max 10.0 $tester_inputs
set_input_delay  {*}$outside -min 0.0  $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0  $tester_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

source $constraints/async_inputs.sdc
