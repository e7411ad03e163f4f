# ============================================================================
# final.tcl  Final database, netlist, parasitics and timing summary
# ============================================================================

# The views are written twice: of the routed design for the ECO, and of
# the ECO's result as the final design
set stage_input  [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_eco"}]
set stage_output [expr {[info exists ::env(FINAL_OUTPUT)] ? $::env(FINAL_OUTPUT) : "6_final"}]
source [file join [file dirname [info script]] session.tcl]
set prefix [expr {$stage_output eq "6_final" ? "final" : $stage_output}]

set top [$block getName]

# ============================================================================
# Views
# ============================================================================

# Fill, decap and tap cells have no logic, so the netlist leaves them out
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_db      $flow_dir/$stage_output.odb
write_def     $flow_dir/$stage_output.def
set netlist [expr {$stage_output eq "6_final" ? "${top}_final.v" : "$stage_output.v"}]
write_verilog -remove_cells $physical_cells $flow_dir/$netlist

# ============================================================================
# Parasitics
# ============================================================================

# The kit's rules from its calibre deck, maximum for the slow corner and
# minimum for the fast one, as sign-off extracts them.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/${stage_output}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage_output}_$corner.spef
}

# ============================================================================
# Timing
# ============================================================================

set summary [open $reports/${prefix}_timing.txt w]
foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
        puts $summary [format "%-5s %-6s worst %8.3f ns  total %9.3f ns" $corner $kind \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}
close $summary
set summary [open $reports/${prefix}_timing.txt]
puts [read $summary]
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $reports/${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt

# ============================================================================
# SRAM input slew
# ============================================================================

# Worst slew of each SRAM pin class against the constraints' own limit.
# Port 1's pins are tied off, and the timer takes a tie net as constant, so
# those are only counted.
set classes   {}
set pin_count {}
set tied_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        regexp {^[a-z]+[0-9]*} [[$iterm getMTerm] getName] class
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_cell} {
                set tied 1
            }
        }
        if {$tied} {
            dict incr tied_pins $class
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        dict incr pin_count $class
        if {![dict exists $classes $class] || $slew > [lindex [dict get $classes $class] 0]} {
            dict set classes $class [list $slew $name]
        }
    }
}

set report [open $reports/${prefix}_sram_slew.txt w]
puts $report [format "%-7s %5s %9s %9s  %s" class pins worst_ns limit_ns pin]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] slew name
    puts $report [format "%-7s %5d %9.3f %9.3f  %s" $class [dict get $pin_count $class] $slew $sram_input_transition $name]
}
foreach class [lsort [dict keys $tied_pins]] {
    puts $report [format "%-7s %5d %9s %9s  tied" $class [dict get $tied_pins $class] - -]
}
close $report
set report [open $reports/${prefix}_sram_slew.txt]
puts [read $report]
close $report
