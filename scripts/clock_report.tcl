# ============================================================================
# clock_report.tcl  Clock insertion delay and skew figures
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage_input [setting CLOCK_STAGE 6_final]
set mode        [setting MODE func]
set parasitics  [setting CLOCK_PARASITICS extracted]
set spef_dir    [setting CLOCK_SPEF_DIR ""]

set insertion_limit [setting CLOCK_INSERTION_LIMIT 4.5]
set skew_limit      [setting CLOCK_SKEW_LIMIT 0.7]
set family_limit    [setting CLOCK_FAMILY_LIMIT 0.7]

set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts session.tcl]
source [file join $flow_scripts clock_tree.tcl]

set failures 0

proc figure {name value limit} {
    if {$value eq "" || ![string is double -strict $value]} {
        puts "FIGURE $name unmeasured $limit FAIL"
        incr ::failures
        return
    }
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "FIGURE %-36s %8.3f %6.3f %s" $name $value $limit $verdict]
}

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own files are named by corner. The flow's are written by the
# stage that the report reads, after its database.
if {$parasitics eq "estimated"} {
    estimate_parasitics -placement
} else {
    foreach {corner signoff_name} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
        if {$spef_dir ne ""} {
            set found [file join $spef_dir $signoff_name]
        } else {
            set found [file join $flow_dir ${stage_input}_$corner.spef]
        }
        if {![file exists $found]} {
            puts "FIGURE parasitics_$corner unmeasured 0 FAIL"
            puts "clock_report: no parasitics at $found"
            exit 1
        }
        read_spef -corner $corner $found
    }
}

# ============================================================================
# Domains
# ============================================================================

# Each domain is every register and SRAM clock pin behind one controller.
# The controller's own synchronizer runs ahead of its output by design and
# is left out.
set domains {}
foreach clock_port {clk_core clk_pb clk_axi} {
    dict set domains $clock_port [lindex [clock_walk [clock_root $clock_port]] 1]
}

# {domain {corner {clock latency-list}}}, the clock being the one that
# reaches most of the domain's pins in this mode
set measured {}
dict for {domain sinks} $domains {
    foreach corner {slow fast} {
        set by_clock {}
        set unclocked 0
        foreach iterm $sinks {
            set arrivals [pin_arrivals [iterm_name $iterm] $corner]
            if {![llength $arrivals]} {
                incr unclocked
                continue
            }
            foreach arrival $arrivals {
                lassign $arrival clock early late
                dict lappend by_clock $clock $late
            }
        }
        set best ""
        dict for {clock values} $by_clock {
            if {$best eq "" || [llength $values] > [llength [dict get $by_clock $best]]} {
                set best $clock
            }
        }
        set latencies [expr {$best eq "" ? {} : [dict get $by_clock $best]}]
        set missing [expr {[llength $sinks] - [llength $latencies]}]
        puts "domain $domain, $mode, $corner: clock $best, [llength $sinks] pins, $missing without it"
        figure unclocked_${domain}_${mode}_$corner $missing 0
        dict set measured $domain $corner $latencies
    }
}

# ============================================================================
# Figures
# ============================================================================

dict for {domain corners} $measured {
    dict for {corner latencies} $corners {
        if {![llength $latencies]} {
            figure insertion_${domain}_${mode}_$corner "" $insertion_limit
            figure skew_${domain}_${mode}_$corner "" $skew_limit
            continue
        }
        set latest   [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        figure insertion_${domain}_${mode}_$corner $latest $insertion_limit
        figure skew_${domain}_${mode}_$corner [expr {$latest - $earliest}] $skew_limit
    }
}

# clk_axi and clk_core are one family. The worst pair is taken over every
# pair of their pins, whether or not a path joins them.
foreach corner {slow fast} {
    set core [dict get $measured clk_core $corner]
    set axi  [dict get $measured clk_axi $corner]
    if {![llength $core] || ![llength $axi]} {
        figure family_mean_${mode}_$corner "" $family_limit
        figure family_pair_${mode}_$corner "" $family_limit
        continue
    }
    set mean_gap [expr {abs([mean $core] - [mean $axi])}]
    set pair_gap [expr {max([tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$axi],
                            [tcl::mathfunc::max {*}$axi] - [tcl::mathfunc::min {*}$core])}]
    figure family_mean_${mode}_$corner $mean_gap $family_limit
    figure family_pair_${mode}_$corner $pair_gap $family_limit
}

puts "clock_report: $failures failed"
exit [expr {$failures ? 1 : 0}]
