# ============================================================================
# session.tcl  Open a layout stage at both timing corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set reports  $flow_dir/reports
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
file mkdir $reports

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, so it is read into both corners.
define_corners slow fast
foreach view [list $slow_lib {*}$macro_libs] {
    read_liberty -corner slow $view
}
foreach view [list $fast_lib {*}$macro_libs] {
    read_liberty -corner fast $view
}

read_db $flow_dir/$stage_input.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Estimates and cell rules
# ----------------------------------------------------------------------------

# Estimates follow the kit's maximum rules, the slow corner's at sign-off.
# With the LEF's layer values, setup repaired on estimates failed by 0.6 ns
# once the routed design was extracted.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# The router reads the rules through a hook of the tools include
set estimate_hook [expr {[info exists ::env(ESTIMATE_HOOK)] ? $::env(ESTIMATE_HOOK) : "tools/estimate_hook.tcl"}]
source $estimate_hook
set_dont_use $dont_use_cells

# A tie cell that abuts some cells breaks the kit's npc.2 rule, so it keeps
# one site clear on each side through every legalization.
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the mode file
# reads from the built tree once this flag is set.
set ::clock_tree_built [expr {$stage_input ne "3_place"}]
read_sdc $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
