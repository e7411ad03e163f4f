# ============================================================================
# eco1_clock_slew.tcl  ECO 1 clock-pin slew at the typical corner
# ============================================================================

# The layout sessions load the slow and fast corners alone, and the third
# trial of ECO 1 passed them while sign-off read 155.71 ps at tt on six
# clock pins of new registers, against the 150 ps limit of the
# specification (Rubythroat-BSC Requirements, Verification and sign-off).
# This session reads the typical cells with the ECO's own extraction at the
# maximum rules, which gives more resistance and capacitance than the typical
# rules, and stops make if any clock pin of a register or latch is over the
# limit. Like sign-off's figure, it judges the clock pins of
# registers and latches, not those of clock gates.

set eco_output [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]
set limit_ns   [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.150}]

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view $macro_libs {
    read_liberty $view
}
read_db $flow_dir/$eco_output.odb
read_spef $flow_dir/${eco_output}_slow.spef
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rows {}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__s?dlclkp_} [$master getName]]} {
        continue
    }
    foreach pin_name {CLK GATE_N} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$pin_name]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            puts "eco1_clock_slew: no slew at [$inst getName]/$pin_name"
            exit 1
        }
        incr checked
        lappend rows [list [$inst getName]/$pin_name [[$iterm getNet] getName] $slew]
    }
}
if {$checked == 0} {
    puts "eco1_clock_slew: no clock pin found"
    exit 1
}

set rows [lsort -real -decreasing -index 2 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 2] > $limit_ns} {
        incr over
    }
}
set handle [open $flow_dir/reports/${eco_output}_clock_slew.txt w]
puts $handle [format "clock pins %d, worst slew at tt on the maximum extraction %.1f ps, limit %.1f ps, over %d" \
                  $checked [expr {1000 * [lindex $rows 0 2]}] [expr {1000 * $limit_ns}] $over]
foreach row [lrange $rows 0 19] {
    lassign $row pin net slew
    puts $handle [format "%8.1f ps  %-70s %s" [expr {1000 * $slew}] $pin $net]
}
close $handle
puts [format "eco1_clock_slew: %d clock pins, worst %.1f ps at %s, %d over %.0f ps" \
          $checked [expr {1000 * [lindex $rows 0 2]}] [lindex $rows 0 0] $over [expr {1000 * $limit_ns}]]
if {$over} {
    exit 1
}
