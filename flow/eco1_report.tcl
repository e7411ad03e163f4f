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

proc is_filler {master} {
    return [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]
}

# ============================================================================
# Global route
# ============================================================================

# The router keeps the markers of an earlier route in the database and
# writes them again when a route stores none, so they are cleared first.
proc clear_route_markers {} {
    set category [$::block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Tracks over the adjusted capacity in a congestion report
proc route_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set total 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr total $tracks
        }
    }
    close $handle
    return $total
}

# ============================================================================
# Touched pins
# ============================================================================

# Pins of the touched nets, split into data pins, the clock pins of the
# registers on touched leaves, and the data inputs of those registers
proc touched_pins {} {
    set through {}
    set clocked {}
    set captured {}
    dict for {name flag} $::touched_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_filler [$inst getMaster]] || [regexp {__diode_} [[$inst getMaster] getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {CLK GCLK}} {
                lappend through [iterm_name $iterm]
            } elseif {[$iterm isInputSignal] && [clock_stops_at $inst]} {
                lappend clocked [iterm_name $iterm]
                foreach pin {D SCD} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        lappend captured [$inst getName]/$pin
                    }
                }
            }
        }
    }
    return [list [lsort -unique $through] [lsort -unique $clocked] [lsort -unique $captured]]
}

# Touched pins over the slew or capacitance limit, constant nets included
# as at sign-off, and corners whose touched paths are short of the hold
# margin
proc touched_limit_misses {hold_margin} {
    lassign [touched_pins] through clocked captured
    set names {}
    foreach pin $through {
        dict set names $pin 1
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set limits 0
    foreach line [split $text "\n"] {
        if {[dict exists $names [lindex $line 0]]} {
            incr limits
        }
    }
    set hold 0
    foreach corner {slow fast} {
        set value [path_slack -path_delay min -corner $corner -through [get_pins $through]]
        if {$value ne "none" && $value < $hold_margin} {
            incr hold
        }
    }
    return [list $limits $hold]
}

# ============================================================================
# Leaf latency
# ============================================================================

# Late latency at ss of the new registers of each group against the other
# sinks of their gate's leaves, and of each new leaf copy's sinks
proc report_leaf_latency {tag} {
    set clocks {select_margin clk_axi core_select_margin clk_core select_margin_q clk_core sum_difference clk_core}
    set lines {}
    dict for {group entry} $::leaf_groups {
        lassign $entry gate leaf_nets copies
        set clock [dict get $clocks $group]
        set new {}
        foreach name [dict get $::new_flop_names $group] {
            dict set new $name 1
        }
        set others {}
        set mine {}
        set copy_sinks {}
        foreach name $leaf_nets {
            set net [$::block findNet $name]
            foreach iterm [input_loads $net] {
                if {[dict exists $new [[$iterm getInst] getName]]} {
                    lappend mine $iterm
                } else {
                    lappend others $iterm
                }
            }
        }
        set other_values [dict values [sink_latencies $others $clock slow]]
        set new_values [dict values [sink_latencies $mine $clock slow]]
        if {![llength $other_values] || ![llength $new_values]} {
            lappend lines "$tag $group: no latency found"
            continue
        }
        set low  [tcl::mathfunc::min {*}$other_values]
        set high [tcl::mathfunc::max {*}$other_values]
        set new_low  [tcl::mathfunc::min {*}$new_values]
        set new_high [tcl::mathfunc::max {*}$new_values]
        set outside [expr {max(0.0, $low - $new_low, $new_high - $high)}]
        set verdict [expr {$outside > 0.0005 ? [format "%.0f ps outside" [expr {1000 * $outside}]] : "within"}]
        lappend lines [format "%-8s %-20s %-8s gate sinks %4d  %.3f to %.3f ns   new registers %3d  %.3f to %.3f ns  %s" \
                           $tag $group $clock [llength $other_values] $low $high [llength $new_values] $new_low $new_high $verdict]
        foreach copy $copies {
            set net [lindex [output_nets [$::block findInst $copy]] 0]
            set values [dict values [sink_latencies [input_loads $net] $clock slow]]
            lappend lines [format "%-8s %-20s %-8s copy %-30s %d sinks  %.3f to %.3f ns" $tag $group $clock $copy \
                               [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    foreach line $lines {
        puts "eco1: $line"
    }
    return $lines
}
