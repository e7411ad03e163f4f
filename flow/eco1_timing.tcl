# ============================================================================
# eco1_timing.tcl  ECO 1 touched paths in one mode
# ============================================================================

set stage_input [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]
set mode        $::env(MODE)
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco1_report.tcl]

set report_prefix $reports/$stage_input

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage_input}_$corner.spef
}

# The pin lists that the ECO wrote: data pins of the touched nets, clock
# pins on touched leaves and the data inputs behind them
set handle [open ${report_prefix}_touched.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line]} {
        set pins([lindex $line 0]) [lrange $line 1 end]
    }
}
close $handle

set lines [report_touched $mode [list $pins(through) $pins(clocked) $pins(captured)]]
set handle [open ${report_prefix}_timing_$mode.txt w]
foreach line $lines {
    puts $handle $line
}
close $handle

# The whole design must meet setup at ss and hold at ff in every mode
set design_setup [worst_slack -max -corner slow]
set design_hold  [worst_slack -min -corner fast]
if {$design_setup < 0 || $design_hold < 0} {
    puts [format "eco1_timing: %s misses, worst setup at ss %.3f ns, worst hold at ff %.3f ns" \
              $mode $design_setup $design_hold]
    exit 1
}
