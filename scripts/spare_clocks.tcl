# ============================================================================
# spare_clocks.tcl  Clock arrival at every spare flop in one mode
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage_input [setting CLOCK_STAGE 6_final]
set mode        [setting MODE func]

set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts session.tcl]
source [file join $flow_scripts clock_tree.tcl]

foreach corner {slow fast} {
    set found [file join $flow_dir ${stage_input}_$corner.spef]
    if {![file exists $found]} {
        puts "spare clocks: no parasitics at $found"
        exit 1
    }
    read_spef -corner $corner $found
}

# ============================================================================
# Arrivals
# ============================================================================

set flops 0
set missing {}
set latencies {}
foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]] || [$inst findITerm CLK] eq "NULL" ||
        ![clock_stops_at $inst]} {
        continue
    }
    incr flops
    regexp {^spare_(clk_[a-z]+)_} [$inst getName] -> domain
    set arrivals [pin_arrivals [$inst getName]/CLK slow]
    if {[llength $arrivals] == 0} {
        lappend missing [$inst getName]
        continue
    }
    foreach arrival $arrivals {
        lassign $arrival clock early late
        dict lappend latencies "$domain $clock" $late
    }
}

dict for {key values} $latencies {
    lassign $key domain clock
    puts [format "spare clocks %-8s %-9s by %-9s %4d flops, late arrival %.3f to %.3f ns at the slow corner" \
        $mode $domain $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$flops == 0} {
    puts "spare clocks: FAIL, no spare flop in the layout"
    exit 1
}
if {[llength $missing]} {
    puts "spare clocks: FAIL, [llength $missing] of $flops spare flops without a clock arrival in $mode: [lrange $missing 0 4]"
    exit 1
}
puts "spare clocks: $flops spare flops, every one with a clock arrival in $mode"
