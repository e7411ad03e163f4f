# ============================================================================
# eco1_report.tcl  Timing of the paths that ECO 1 touched
# ============================================================================

proc path_slack {args} {
    with_output_to_variable text {report_checks {*}$args -group_path_count 1 -digits 3}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
            set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Worst slack of the paths through the touched nets, from and into the
# registers on touched clock leaves, and of the whole design, at each
# corner. The worst paths through the touched nets go to the reports.
proc report_touched {tag pins} {
    lassign $pins through clocked captured
    set lines {}
    foreach corner {slow fast} {
        foreach {kind side} {setup max hold min} {
            set data [path_slack -path_delay $side -corner $corner -through [get_pins $through]]
            set from [path_slack -path_delay $side -corner $corner -from [get_pins $clocked]]
            set into [path_slack -path_delay $side -corner $corner -to [get_pins $captured]]
            set whole [format %.3f [worst_slack -$side -corner $corner]]
            lappend lines [format "%-8s %-4s %-5s  touched nets %8s  from touched leaves %8s  into touched leaves %8s  whole design %8s" \
                               $tag $corner $kind $data $from $into $whole]
        }
    }
    foreach line $lines {
        puts "eco1: $line"
    }
    foreach {kind side} {setup max hold min} {
        report_checks -path_delay $side -through [get_pins $through] -group_path_count 5 -sort_by_slack \
            -digits 3 > ${::report_prefix}_${tag}_$kind.rpt
    }
    return $lines
}
