# ============================================================================
# eco1_critical.tcl  Nets of the release that the ECO holds
# ============================================================================

set stage_input [expr {[info exists ::env(ECO1_INPUT)] ? $::env(ECO1_INPUT) : "6_final"}]
set eco_output  [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]

source [file join [file dirname [info script]] session.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage_input}_$corner.spef
}

# Every pin is judged, not only the paths of a report. Five paths an
# endpoint left out nets at 0.14 to 0.22 ns of slack, which were released
# and lost up to 0.28 ns on detours, so the slack bound also covers such a
# loss on top of the release's own 0.05 ns.
set critical_slack 0.40

# A released net 18% longer went from 0.58 to 0.77 ns of slew, so nets
# with any pin above two thirds of the 0.75 ns limit are held as well
set slew_watch 0.50

# Clock nets are held whatever their slack, so that the release's tree
# keeps its latencies
set nets {}
set counts {clock 0 slack 0 slew 0}
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getWire] eq "NULL"} {
        continue
    }
    set reason ""
    if {[$db_net getSigType] eq "CLOCK"} {
        set reason clock
    } else {
        foreach pin [get_pins -quiet -of_objects $net] {
            set slack [get_property $pin slack_max]
            set slew  [get_property $pin slew_max]
            if {[string is double -strict $slack] && $slack < $critical_slack} {
                set reason slack
                break
            }
            if {[string is double -strict $slew] && $slew > $slew_watch} {
                set reason slew
            }
        }
    }
    if {$reason ne ""} {
        dict set nets $name 1
        dict incr counts $reason
    }
}

set handle [open $flow_dir/${eco_output}_critical_nets.txt w]
puts $handle [join [dict keys $nets] "\n"]
close $handle
puts "eco1_critical: [dict size $nets] nets held: [dict get $counts clock] clock nets,\
      [dict get $counts slack] within $critical_slack ns of setup at ss,\
      [dict get $counts slew] over $slew_watch ns of slew"
