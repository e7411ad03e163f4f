# ============================================================================
# async_inputs.sdc  Bounds on reset pins and static test inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# In func each pin meets only its own two-stage synchronizer. In test mode
# the synchronizers are bypassed and the pins reach every reset directly,
# so the same bound holds the reset tree within one clk_core period.
set reset_pins [get_ports {rst_core_n rst_pb_n rst_axi_n}]

# Asynchronous reset pins, sampled as data in func
set_max_delay -ignore_clock_latency 8.928 -from $reset_pins
set_false_path -hold -from $reset_pins  ;# no clock relation at the pins

# ----------------------------------------------------------------------------
# Capture pulse count
# ----------------------------------------------------------------------------

# scan_pulses is set by the tester before scan_en falls and is read in the
# functional clock of each controller
set_max_delay -ignore_clock_latency 8.928 -from [get_ports scan_pulses]
set_false_path -hold -from [get_ports scan_pulses]  ;# static during capture
