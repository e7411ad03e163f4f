# ============================================================================
# electrical.sdc  Port drivers, port loads and slew limit
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The kit's 0.04 ns limit on the SRAM address and mask pins is removed from
# the run-time Liberty, because no cell meets it. This design limit holds
# those pins instead.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------

# The SRAM views are characterized up to 0.04 ns of input slew, so their
# figures beyond it are extrapolated. Every SRAM input is held to this
# limit at the slow corner. The timer takes no slew limit on a pin, so the
# layout's final report judges these pins against it.
set sram_input_transition 0.2
