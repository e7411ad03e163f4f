# ============================================================================
# fanout_tree.tcl  Buffer trees for the reset and test-enable nets
# ============================================================================

# Sinks {x y pin} split by halves of their bounding box until each group
# has at most size sinks and spans at most span microns
proc fanout_groups {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $items] <= $size && max($width, $height) <= $span) || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_groups [lrange $sorted 0 $half-1] $size $span] \
                   [fanout_groups [lrange $sorted $half end] $size $span]]
}

# A net is given a tree of buffers from its leaves up: each level groups
# the pins below it by place and drives each group from a buffer at its
# centre, until the driver has few enough loads. Above the leaves the groups
# are small and the buffers strong, so that each wire stays short. Left to
# repair, a net of thousands of reset pins became a chain of 45 slew
# buffers (9 ns), and with leaf groups alone the reset recovery slack at
# placement was 1.58 ns against 3.14 ns with this tree. A buffer above the
# leaves stands at the corner of its group nearest the driver, so that no
# wire runs out past its sinks and back. From group centres, the clk_core
# reset reached registers beside its driver through a chain of about 20
# slew buffers to the middle of the die.
proc build_fanout_tree {net_name} {
    global fanout_cell fanout_size fanout_span fanout_span_step fanout_upper_size fanout_upper_cell
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set driver_x 0.0
    set driver_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set span  $fanout_span
    set size  $fanout_size
    set cell  $fanout_cell
    set level 0
    while {[llength $items] > $size} {
        set next {}
        foreach group [fanout_groups $items $size $span] {
            set xs [lmap item $group {lindex $item 0}]
            set ys [lmap item $group {lindex $item 1}]
            if {$level == 0} {
                set x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $group]}]
                set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $group]}]
            } else {
                set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
                set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                            -location [list $x $y] -buffer_name ${net_name}_fanout_$level \
                            -net_name ${net_name}_fanout_${level}_net]
            lappend next [list $x $y "[get_name $buffer]/A"]
        }
        puts "fanout tree $net_name: level $level, [llength $next] buffers"
        lappend ::fanout_levels($net_name) [lmap item $next {lindex [split [lindex $item 2] /] 0}]
        set items $next
        set span [expr {$span * $fanout_span_step}]
        set size $fanout_upper_size
        set cell $fanout_upper_cell
        incr level
    }
}

# A point at distance along the path from (x1 y1) to (x2 y2) that runs
# first in x, along the logic channel between the SRAM rows, then in y
proc path_point {x1 y1 x2 y2 distance} {
    set dx [expr {abs($x2 - $x1)}]
    if {$distance <= $dx} {
        return [list [expr {$x1 + ($x2 > $x1 ? $distance : -$distance)}] $y1]
    }
    set rest [expr {$distance - $dx}]
    return [list $x2 [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The nets above the leaves span up to the die, and repair split each into a
# chain of slew buffers, buf_2 and buf_12 in turn at about 0.25 ns for every
# 150 um: 10 ns across the die for the clk_axi reset. Here each such net
# gets repeaters of its own, so that no driver sees more than about
# repeater_reach microns of wire: a driver of k loads whose wires add up to
# more than that drives each far load through a repeater within reach/k of
# it, and repeaters follow every reach microns up to the load. Returns the
# repeaters.
proc add_repeaters {net_name} {
    global repeater_cell repeater_reach
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    lassign [inst_centre $driver] dx dy
    set loads {}
    set total 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $distance]
        set total [expr {$total + $distance}]
    }
    if {$total <= $repeater_reach} {
        return {}
    }
    set first [expr {$repeater_reach / [llength $loads]}]
    set added {}
    foreach load $loads {
        lassign $load pin x y distance
        if {$distance <= $first} {
            continue
        }
        # Repeater places counted from the driver: the first within reach/k,
        # then one every reach until the load is within reach
        set places [list $first]
        for {set at [expr {$first + $repeater_reach}]} {$at < $distance} {set at [expr {$at + $repeater_reach}]} {
            lappend places $at
        }
        # Inserted from the load back towards the driver
        foreach at [lreverse $places] {
            lassign [path_point $dx $dy $x $y $at] px py
            set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $pin] \
                            -location [list $px $py] -buffer_name ${net_name}_repeater \
                            -net_name ${net_name}_repeater_net]
            lappend added [get_name $buffer]
            set pin "[get_name $buffer]/A"
        }
    }
    return $added
}
