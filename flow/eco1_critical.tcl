# ============================================================================
# eco1_critical.tcl  Nets of the release's near-critical paths
# ============================================================================

set stage_input [expr {[info exists ::env(ECO1_INPUT)] ? $::env(ECO1_INPUT) : "6_final"}]
set eco_output  [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]

source [file join [file dirname [info script]] session.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage_input}_$corner.spef
}

# Setup paths at ss within this slack of failing, on the release's own
# extraction
set critical_slack 0.25
set path_limit     20000
set endpoint_paths 5

with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count $endpoint_paths \
        -slack_max $critical_slack -fields {net} -digits 3
}
set nets {}
set paths 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+) \(net\)} $line -> name]} {
        dict set nets $name 1
    } elseif {[string match "Startpoint:*" $line]} {
        incr paths
    }
}

set handle [open $flow_dir/${eco_output}_critical_nets.txt w]
puts $handle [join [dict keys $nets] "\n"]
close $handle
puts "eco1_critical: $paths paths within $critical_slack ns at ss, [dict size $nets] nets"
