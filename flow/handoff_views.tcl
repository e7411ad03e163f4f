# ============================================================================
# handoff_views.tcl  Liberty view of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set spef    $::env(HANDOFF_SPEF)
set sdc     $::env(HANDOFF_SDC_DIR)/$mode.sdc
set stage   [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
file mkdir $out_dir/work

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# With two corners loaded every view took the slow clock-to-output, so each
# session reads only the cells of its own corner. The SRAMs have a typical
# view only, which serves every corner.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach view $macro_libs {
    read_liberty $view
}
read_db $flow_dir/$stage.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $out_dir/${design}_${mode}_$corner.lib

# ----------------------------------------------------------------------------
# Clock arrival behind the pins
# ----------------------------------------------------------------------------

# The port budgets count from the register that the mode file takes as the
# mean arrival of each clock. Its early and late arrival are written, so that
# a top without the block's registers can set the same budgets.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

set table [open $out_dir/work/arrival_${mode}_$corner.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] < 4} {
        puts $table [format "%-10s %8s %8s" $clock 0.0 0.0]
        continue
    }
    lassign [arrival [lindex $reference 3] $clock] early late
    puts $table [format "%-10s %8.3f %8.3f  %s" $clock $early $late [get_full_name [lindex $reference 3]]]
}
close $table
puts "handoff_views: $mode $corner written"
