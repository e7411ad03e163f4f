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

# Carrier loop stages
# Each of the six registers of the loop is reported with the worst slack of
# the paths that end on it, so that a stage over its budget shows by name.
set loop_stages {
    1 "derotator product"   {rotate_high_i rotate_high_q rotate_low_i rotate_low_q}
    2 "derotator sum"       {derotated_i derotated_q}
    3 "slicer"              {detector_high detector_low detector_plain slicer_error_i slicer_error_q}
    4 "phase detector"      {phase_error}
    5 "loop filter and NCO" {phase frequency}
    6 "sine table"          {cosine sine}
}
set loop_report [open $flow_dir/reports/place_${mode}_carrier_loop.txt w]
puts $loop_report [format "%-6s %-22s %10s %10s" stage name arrival_ns slack_ns]
foreach {stage name registers} $loop_stages {
    set pins {}
    foreach register $registers {
        set pins [concat $pins [get_pins -quiet u_protection_demod.u_carrier_recovery.${register}\[*\]*/D]]
        set pins [concat $pins [get_pins -quiet u_protection_demod.u_carrier_recovery.${register}\$*/D]]
    }
    if {[llength $pins] == 0} {
        puts $loop_report "stage $stage $name: no register found"
        close $loop_report
        error "carrier loop stage $stage has no register"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts $loop_report [format "%-6s %-22s %10.3f %10.3f" $stage $name \
        [get_property $path arrival] [get_property $path slack]]
}
close $loop_report
