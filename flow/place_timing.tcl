# ============================================================================
# place_timing.tcl  Slow-corner timing of one mode at placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode $::env(MODE)

read_db $flow_dir/3_place.odb
read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_sdc $::env(MODE_SDC)

set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock  -layer $clock_rc_layer
estimate_parasitics -placement

file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $flow_dir/reports/place_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 \
    > $flow_dir/reports/place_${mode}_hold.txt

set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set line [format "%-8s wns %8.3f ns  tns %10.3f ns  hold %8.3f ns" $mode $wns $tns $hold]
puts $line
set summary [open $flow_dir/reports/place_${mode}_summary.txt w]
puts $summary $line
close $summary
