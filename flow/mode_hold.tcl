# ============================================================================
# mode_hold.tcl  Hold and capture setup repair of a test mode after the tree
# ============================================================================

set stage_input  $::env(HOLD_INPUT)
set stage_output $::env(HOLD_OUTPUT)
source [file join [file dirname [info script]] session.tcl]

# In func the crossings are bounded only for their maximum delay. In shift
# and capture every domain runs on scan_clk, so the same paths need hold,
# which the functional repair never sees.
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Setup is repaired in func everywhere else. In capture (and shift, whose
# reset paths are the same) the reset pins reach every reset directly, and
# their paths through the clk_axi reset logic into the settings handshake
# stood 0.94 to 2.6 ns over their 8.928 ns bound at sign-off while func
# met, so the capture stage repairs setup too, with a margin for routing.
# At 0.3 ns, rst_pb_n paths into the seed FIFO still ended 0.21 ns short
# at sign-off, and the shift stage's hold repair, which runs first, was
# undone at the status handshake (0.029 ns short at ff): see
# runs/closure.rst for the run with capture first and 0.5 ns.
if {[info exists ::env(MODE_SETUP_MARGIN)] && $::env(MODE_SETUP_MARGIN) ne ""} {
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $::env(MODE_SETUP_MARGIN)
}

set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $flow_dir/$stage_output.odb
