# ============================================================================
# mode_hold.tcl  Hold repair of one test mode after the tree
# ============================================================================

set stage_input  $::env(HOLD_INPUT)
set stage_output $::env(HOLD_OUTPUT)
source [file join [file dirname [info script]] session.tcl]

# In func the crossings are bounded only for their maximum delay. In shift
# and capture every domain runs on scan_clk, so the same paths need hold,
# which the functional repair never sees.
estimate_parasitics -placement
report_worst_slack -min -digits 3

set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $flow_dir/$stage_output.odb
