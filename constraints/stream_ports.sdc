# ============================================================================
# stream_ports.sdc  Sample, symbol, snapshot and FEC port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Protection samples, south edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_pb]
set sample_inputs [get_ports {pb_data[*] pb_valid}]
set_input_delay {*}$outside -max 3.6 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# Working symbols, snapshots and FEC output, north and east edges
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set stream_inputs  [get_ports {wk_data[*] wk_frame wk_valid snap_data[*] snap_channel[*] snap_last snap_valid fec_ready}]
set stream_outputs [get_ports {wk_ready snap_ready fec_data[*] fec_start fec_valid}]
set_input_delay  {*}$outside -max 3.6 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.6 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
