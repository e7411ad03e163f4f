# ============================================================================
# eco1_finish.tcl  ECO 1 extraction, checks and results
# ============================================================================

set eco_output  [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]
set stage_input ${eco_output}_3_route

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] eco1_report.tcl]
source $flow_dir/${eco_output}_state.tcl

set db [ord::get_db]
set report_prefix $reports/$eco_output

# ============================================================================
# Extraction and timing of the touched paths
# ============================================================================

foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/${eco_output}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${eco_output}_$corner.spef
}

set timing_lines  [report_touched routed [touched_pins]]
set latency_lines [report_leaf_latency routed]

lassign [touched_limit_misses 0] slew_misses hold_misses
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -no_line_splits > ${report_prefix}_limits.rpt
set design_slew [sta::max_slew_violation_count]
set design_capacitance [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set antenna_count [check_antennas -report_file ${report_prefix}_antenna_final.rpt]

# ============================================================================
# Results
# ============================================================================

set physical_cells {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_db      $flow_dir/$eco_output.odb
write_def     $flow_dir/$eco_output.def
write_verilog -remove_cells $physical_cells $flow_dir/$eco_output.v

# Cells added, removed, resized and moved against the release
set added 0
set resized 0
set moved 0
set diodes 0
set resized_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler [$inst getMaster]]} {
        continue
    }
    if {![dict exists $start_names $name]} {
        incr added
        incr diodes [regexp {__diode_} [[$inst getMaster] getName]]
        continue
    }
    lassign [dict get $start_names $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend resized_names $name
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        puts "eco1: $name moved from $location to [$inst getLocation]"
    }
}
set gone {}
dict for {name entry} $start_names {
    if {[$block findInst $name] eq "NULL"} {
        lappend gone $name
    }
}

# The spliced wires are checked again as one design
detailed_route -check_only -output_drc ${report_prefix}_drc_final.rpt -verbose 1

set drc_count 0
set handle [open ${report_prefix}_drc_final.rpt]
foreach line [split [read $handle] "\n"] {
    incr drc_count [string match "violation type:*" $line]
}
close $handle

set handle [open ${report_prefix}_route.txt]
set route_lines [split [string trim [read $handle]] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Frozen check exceptions
# ----------------------------------------------------------------------------

# Names as the DEF gives them, one a line, each group under its reason
set new_flops [concat {*}[dict values $new_flop_names]]
set handle [open ${report_prefix}_frozen_except.txt w]
puts $handle "# removed: cells of the replaced compares of pb_sum_lower and wk_sum_lower, left without loads"
foreach name [lsort $gone] {
    puts $handle $name
}
puts $handle "# clock tree sinks: registers added by the ECO"
foreach name $new_flops {
    puts $handle $name
}
puts $handle "# clock tree cells: copies of clock gates and cluster buffers added by the ECO"
foreach name [dict keys $new_copies] {
    puts $handle $name
}
if {[llength $resized_names]} {
    puts $handle "# resized in place"
    foreach name $resized_names {
        puts $handle $name
    }
}
close $handle

set copy_count [dict size $new_copies]
set summary [open ${report_prefix}_summary.txt w]
foreach line [list \
        "cells added $added: registers $register_count, patch logic $logic_count, leaf copies $copy_count,\
         diodes $diodes, repair [expr {$added - $register_count - $logic_count - $copy_count - $diodes}]" \
        "cells removed [llength $gone]" \
        "cells resized $resized" \
        "cells of the release moved $moved" \
        "changed nets [llength $route_nets]: $old_routed of the release, [expr {[llength $route_nets] - $old_routed}] new" \
        {*}$route_lines \
        {*}$overflow_lines \
        "router violations $drc_count, antenna violations $antenna_count" \
        [format "largest displacement %.1f um" $worst_move] \
        "leaves over the release's most sinks or the cluster load $over_leaves" \
        "touched pins over a slew or capacitance limit $slew_misses, corners short of hold $hold_misses" \
        "pins of the design over the limits: slew $design_slew capacitance $design_capacitance" \
        {*}$timing_lines {*}$latency_lines] {
    puts $summary $line
    puts "eco1: $line"
}
close $summary

set handle [open ${report_prefix}_touched.txt w]
lassign [touched_pins] through clocked captured
puts $handle [list through {*}$through]
puts $handle [list clocked {*}$clocked]
puts $handle [list captured {*}$captured]
close $handle

# Any miss stops make, after the results are written for the record
set design_setup [worst_slack -max -corner slow]
set design_hold  [worst_slack -min -corner fast]
set misses {}
foreach {count what} [list $drc_count "router violations" $antenna_count "antenna violations" \
                          $slew_misses "touched pins over a limit" $hold_misses "touched corners short of hold" \
                          $design_slew "pins over the slew limit" $design_capacitance "pins over the capacitance limit" \
                          $resized "cells of the release resized" $moved "cells of the release moved" \
                          $over_leaves "leaves over their limit"] {
    if {$count} {
        lappend misses "$what $count"
    }
}
if {$design_setup < 0} {
    lappend misses [format "worst setup at ss %.3f ns" $design_setup]
}
if {$design_hold < 0} {
    lappend misses [format "worst hold at ff %.3f ns" $design_hold]
}
if {[llength $misses]} {
    puts "eco1: the ECO fails its own checks: [join $misses {, }]"
    exit 1
}
