# ============================================================================
# static_pins.sdc  Asynchronous, static and constant pins of rubythroat_bsc
# ============================================================================

# ----------------------------------------------------------------------------
# Pins and reasons
# ----------------------------------------------------------------------------

set bsc_static_pins {
    rst_core_n      "asynchronous reset, held low for at least 250 ns"
    rst_pb_n        "asynchronous reset, held low for at least 250 ns"
    rst_axi_n       "asynchronous reset, held low for at least 250 ns"
    scan_pulses     "set before scan_en falls and held through capture"
    s_axi_bresp[*]  "constant OKAY response"
    s_axi_rresp[*]  "constant OKAY response"
}
if {$bsc_mode ne "shift"} {
    lappend bsc_static_pins \
        scan_in[*]  "chain input, carries no data outside shift" \
        scan_out[*] "chain output, read only in the next shift"
}
set static_inputs  [bsc_pins [dict keys $bsc_static_pins] -filter "direction == input"]
set static_outputs [bsc_pins [dict keys $bsc_static_pins] -filter "direction == output"]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if {$bsc_flat} {
    # Inside the block each of these pins reaches its registers within one
    # clk_core period, clock latency aside, as the block's own constraints
    # bound it. The chip's part of the path counts into the same period.
    set_max_delay -ignore_clock_latency 8.928 -through $static_inputs
    set_false_path -hold -through $static_inputs
    set_max_delay -ignore_clock_latency 8.928 -through $static_outputs
    set_false_path -hold -through $static_outputs
} else {
    # The view's arcs on these pins count the clock latency of each register,
    # which a bound without latency cannot take back, so the chip times them
    # as asynchronous and the block keeps its own bound from the pin.
    set_false_path -to $static_inputs
    set_false_path -through $static_outputs
}
